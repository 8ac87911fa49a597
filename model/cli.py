"""Expected outputs of pair_dsp for a stimulus file, one line per symbol.

Stimulus line: twelve hexadecimal fields separated by white space. A field may
have any number of digits, but its value must fit the width given. Text from
``#`` to the end of a line is a comment, and blank lines are skipped.

====== ===== ==============================================================
Field  Bits  Content
====== ===== ==============================================================
x      8     ADC sample ``x[n]``, two's complement
own    3     own transmit symbol ``t_own[n]``, two's complement, -2 to 2
other  3     other pair's symbol ``t_other[n]``, two's complement, -2 to 2
step   15    step exponents packed as the ``STEP`` register
adapt  5     ``cfg_adapt``
fecho  8     ``cfg_fecho_delay``
scale  12    ``cfg_slicer_scale``
corr   3     ``cfg_corr_shift``
flags  4     bit 0 ``cfg_dec_zero``, bit 1 ``hist_capture``,
             bit 2 ``cfg_dec_idle``, bit 3 ``cfg_precursor``
op     4     request made before this symbol (table below)
arg    8     coefficient index, snapshot slot or word address
data   16    coefficient write data
====== ===== ==============================================================

== =================================================================
op Request
== =================================================================
0  none
1  coefficient read at ``arg``
2  coefficient write of ``data`` at ``arg``
3  snapshot save to slot ``arg``
4  snapshot restore from slot ``arg``
5  snapshot RAM word read at ``arg``
6  history word read at ``arg``
7  echo seeding by correlation, with the shift in ``corr``
8  datapath reset (the three SRAMs keep their contents)
== =================================================================

A request completes between the previous symbol and the symbol of its line,
so it starts under the settings of the line before. The correlator reads the
shift while it runs, so a correlation line must keep the shift of the line
before.
Save, restore and correlation hold adaptation, so the update still pending
from the previous symbol is dropped. A coefficient write drops it for the
written coefficient only, and reads leave it alone.

Output line: four hexadecimal fields of fixed width.

====== ====== ================================================================
Field  Digits Content
====== ====== ================================================================
d      1      decision ``d[n]``, 3-bit two's complement
e12    3      ``dec_error``, 12-bit two's complement
mse    4      ``stat_mse`` after the symbol
rdata  8      read data of the request on the line (coefficient reads
              sign-extended to 16 bits), 0 without a read
====== ====== ================================================================
"""

import argparse
import re
import sys
from pathlib import Path

from model.arith import to_signed, to_unsigned
from model.pair import PairModel, PairSettings
from model.regs import decode_step

FIELDS = (
    ("x", 8), ("own", 3), ("other", 3), ("step", 15), ("adapt", 5),
    ("fecho", 8), ("scale", 12), ("corr", 3), ("flags", 4), ("op", 4),
    ("arg", 8), ("data", 16),
)

OP_NONE = 0
OP_COEF_READ = 1
OP_COEF_WRITE = 2
OP_SAVE = 3
OP_RESTORE = 4
OP_SNAPSHOT_READ = 5
OP_HISTORY_READ = 6
OP_CORRELATE = 7
OP_RESET = 8

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "phy_pkg.sv"


class StimulusError(Exception):
    pass


def parse_line(text, number):
    words = text.split("#", 1)[0].split()
    if not words:
        return None
    if len(words) != len(FIELDS):
        raise StimulusError(
            f"line {number}: {len(words)} fields, expected {len(FIELDS)}")
    values = {}
    for word, (name, width) in zip(words, FIELDS):
        try:
            value = int(word, 16)
        except ValueError:
            raise StimulusError(f"line {number}: {name} '{word}' is not hex")
        if value >> width:
            raise StimulusError(
                f"line {number}: {name} {word} wider than {width} bits")
        values[name] = value
    if values["op"] > OP_RESET:
        raise StimulusError(f"line {number}: unknown op {values['op']:x}")
    return values


def settings_from(values):
    return PairSettings(
        adapt=values["adapt"],
        fecho_delay=values["fecho"],
        slicer_scale=values["scale"],
        dec_zero=bool(values["flags"] & 1),
        dec_idle=bool(values["flags"] & 4),
        corr_shift=values["corr"],
        hist_capture=bool(values["flags"] & 2),
        precursor=bool(values["flags"] & 8),
        **decode_step(values["step"]))


def request(pair, values):
    op = values["op"]
    arg = values["arg"]
    if op == OP_COEF_READ:
        return to_unsigned(pair.read_coefficient(arg & 0x7F), 16)
    if op == OP_COEF_WRITE:
        pair.write_coefficient(arg & 0x7F, values["data"])
    elif op == OP_SAVE:
        pair.save(arg & 3)
    elif op == OP_RESTORE:
        pair.restore(arg & 3)
    elif op == OP_SNAPSHOT_READ:
        return pair.read_snapshot_word(arg)
    elif op == OP_HISTORY_READ:
        return pair.read_history_word(arg)
    elif op == OP_CORRELATE:
        pair.correlate(values["corr"])
    elif op == OP_RESET:
        pair.reset()
    return 0


def run(lines, pair):
    shift = None
    for number, text in enumerate(lines, 1):
        values = parse_line(text, number)
        if values is None:
            continue
        if values["op"] == OP_CORRELATE and shift not in (None, values["corr"]):
            raise StimulusError(
                f"line {number}: correlation shift {values['corr']} differs "
                f"from the line before ({shift})")
        shift = values["corr"]
        try:
            read_data = request(pair, values)
            result = pair.step(to_signed(values["x"], 8),
                               to_signed(values["own"], 3),
                               to_signed(values["other"], 3),
                               settings_from(values))
        except ValueError as error:
            raise StimulusError(f"line {number}: {error}")
        yield (f"{to_unsigned(result.decision, 3):01x} "
               f"{to_unsigned(result.error12, 12):03x} "
               f"{result.mse:04x} {read_data:08x}")


def package_echo_taps(path=PACKAGE):
    match = re.search(r"ECHO_TAPS\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise StimulusError(f"no ECHO_TAPS in {path}")
    return int(match.group(1))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Expected pair_dsp outputs for a stimulus file.")
    parser.add_argument("stimulus", type=Path)
    parser.add_argument("-o", "--output", type=Path,
                        help="output file (standard output when omitted)")
    parser.add_argument("--echo-taps", type=int,
                        help="echo length (read from phy_pkg when omitted)")
    args = parser.parse_args(argv)

    try:
        taps = args.echo_taps if args.echo_taps else package_echo_taps()
        pair = PairModel(taps)
        lines = args.stimulus.read_text().splitlines()
        output = "\n".join(run(lines, pair))
        if not output:
            raise StimulusError(f"{args.stimulus}: no symbols")
    except (OSError, StimulusError, ValueError) as error:
        print(f"model.cli: {error}", file=sys.stderr)
        return 1

    output += "\n"
    if args.output:
        args.output.write_text(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
