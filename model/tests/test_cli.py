import random

import pytest

from model import cli
from model.arith import to_unsigned
from model.pair import PairModel, PairSettings

LINE = "{x:02x} {own:x} {other:x} 249b {adapt:02x} 20 1c0 5 {flags:x} " \
       "{op:x} {arg:02x} {data:04x}"


def run_cli(tmp_path, text, *options):
    stimulus = tmp_path / "pair.stim"
    output = tmp_path / "pair.out"
    stimulus.write_text(text)
    code = cli.main([str(stimulus), "-o", str(output), *options])
    return code, output.read_text().splitlines() if code == 0 else None


def test_known_lines(tmp_path):
    text = ("# first symbol\n"
            "10 1 0 249b 1f 40 200 5 0 0 00 0000\n"
            "\n"
            "00 0 0 249b 00 40 200 5 0 2 30 1234  # write\n"
            "00 0 0 249b 00 40 200 5 0 1 30 0000\n"
            "00 0 0 249b 00 40 200 5 0 1 00 0000\n")
    code, lines = run_cli(tmp_path, text, "--echo-taps", "32")
    assert code == 0
    assert lines == ["1 f00 0020 00000000", "0 000 001f 00000000",
                     "0 000 001f 00001234", "0 000 001f 00000101"]


def test_matches_model_with_requests(tmp_path):
    rng = random.Random(5)
    ops = {40: (7, 0, 0), 41: (1, 48, 0), 60: (3, 1, 0), 61: (5, 64, 0),
           80: (2, 9, 0xFF80), 90: (4, 1, 0), 100: (6, 255, 0), 110: (8, 0, 0)}
    lines, expected = [], []
    pair = PairModel(24)
    for n in range(150):
        x = rng.randrange(-128, 128)
        own = rng.choice((-2, -1, 0, 1, 2))
        other = rng.choice((-2, -1, 0, 1, 2))
        adapt = 0 if n < 40 else 0x1F
        flags = 3 if n < 40 else 0
        if 115 <= n < 140:
            flags = 5 if n % 7 == 0 else 4
        op, arg, data = ops.get(n, (0, 0, 0))
        lines.append(LINE.format(x=x & 0xFF, own=own & 7, other=other & 7,
                                 adapt=adapt, flags=flags, op=op, arg=arg,
                                 data=data))

        read = 0
        if op == 7:
            pair.correlate(5)
        elif op == 1:
            read = to_unsigned(pair.read_coefficient(arg), 16)
        elif op == 3:
            pair.save(arg)
        elif op == 5:
            read = pair.read_snapshot_word(arg)
        elif op == 2:
            pair.write_coefficient(arg, data)
        elif op == 4:
            pair.restore(arg)
        elif op == 6:
            read = pair.read_history_word(arg)
        elif op == 8:
            pair.reset()
        settings = PairSettings(adapt=adapt, fecho_delay=0x20,
                                slicer_scale=0x1C0, dec_zero=bool(flags & 1),
                                dec_idle=bool(flags & 4),
                                hist_capture=bool(flags & 2))
        result = pair.step(x, own, other, settings)
        expected.append(f"{result.decision & 7:x} {result.error12 & 0xFFF:03x}"
                        f" {result.mse:04x} {read:08x}")

    code, output = run_cli(tmp_path, "\n".join(lines) + "\n",
                           "--echo-taps", "24")
    assert code == 0
    assert output == expected
    assert any(line.split()[3] != "00000000" for line in output)
    signs = {output[n][0] for n in range(115, 140) if n % 7}
    assert signs == {"1", "7"}
    assert all(output[n][0] == "0" for n in (119, 126, 133))


def test_precursor_flag():
    values = cli.parse_line("10 1 0 249b 1f 40 200 5 e 0 00 0000", 1)
    assert cli.settings_from(values).precursor
    values = cli.parse_line("10 1 0 249b 1f 40 200 5 7 0 00 0000", 1)
    assert not cli.settings_from(values).precursor


@pytest.mark.parametrize("text", [
    "10 1 0 249b 1f 40 200 5 0 0 00\n",
    "1g 1 0 249b 1f 40 200 5 0 0 00 0000\n",
    "10 8 0 249b 1f 40 200 5 0 0 00 0000\n",
    "10 3 0 249b 1f 40 200 5 0 0 00 0000\n",
    "10 1 0 249b 1f 40 200 5 0 9 00 0000\n",
    "10 1 0 249b 1f 40 200 5 10 0 00 0000\n",
    "10 1 0 249b 1f 40 200 5 0 0 00 0000\n10 1 0 249b 1f 40 200 4 0 7 00 0000\n",
    "# nothing\n",
])
def test_bad_stimulus_fails(tmp_path, text, capsys):
    code, _ = run_cli(tmp_path, text, "--echo-taps", "32")
    assert code == 1
    assert "model.cli:" in capsys.readouterr().err


def test_echo_taps_from_package(tmp_path):
    package = tmp_path / "phy_pkg.sv"
    package.write_text("  localparam int ECHO_TAPS   = 40;\n")
    assert cli.package_echo_taps(package) == 40
    assert cli.package_echo_taps() >= 24
    package.write_text("  localparam int TAPS = 40;\n")
    with pytest.raises(cli.StimulusError):
        cli.package_echo_taps(package)
