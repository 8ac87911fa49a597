"""Moves a Verilator model's very large C++ files to its slow classes.

The chip bench's initial blocks give one C++ file of about 27 MB, which gcc had not compiled
after an hour at the fast classes' optimization (-Os, or -O1 from -CFLAGS). The slow classes
compile without optimization, as sign-off's own bench build treats its long file.
"""
import os

LIMIT_BYTES = 4_000_000


def move_long_files(objects, prefix, limit=LIMIT_BYTES):
    """Rewrites OBJECTS/PREFIX_classes.mk and returns the classes moved."""
    classes = os.path.join(objects, f"{prefix}_classes.mk")
    if not os.path.isfile(classes):
        raise FileNotFoundError(f"no {classes}")
    with open(classes) as handle:
        lines = handle.read().splitlines()
    moved, kept, section = [], [], None
    for line in lines:
        if line.startswith("VM_CLASSES_FAST"):
            section = "fast"
        elif line.startswith("VM_"):
            section = None
        name = line.strip().rstrip("\\").strip()
        if section == "fast" and name and not line.startswith(("VM_", "#")):
            source = os.path.join(objects, name + ".cpp")
            if not os.path.isfile(source):
                raise FileNotFoundError(f"no {source} listed in {classes}")
            if os.path.getsize(source) > limit:
                moved.append(name)
                continue
        kept.append(line)
    kept += [f"VM_CLASSES_SLOW += {name}" for name in moved]
    with open(classes, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    return moved
