"""Run-time copies of the platform's standard-cell Liberty in which the antenna
diode's input counts as no fanout.

The Liberty gives every input pin a fanout load of 1 (default_fanout_load) and
every output a limit of 8 (default_max_fanout). With a diode beside each macro
input and each gate that a macro output drives (flow/macro_diodes.tcl), the
flow's timer then counts the diodes as loads, and repair_design buffers nets
that have eight real loads or fewer. Sign-off's electrical check counts a diode
as capacitance, not as fanout. The copies set 'fanout_load : 0' on
sg13g2_antennanp's pin A and change nothing else; the diode's capacitance stays.

Generated files: written under the build folder at run time, never committed.
A copy is rewritten only when its content would change.

  python3 flow/diode_liberty.py OUT_DIR LIB...
"""
import re
import sys
from pathlib import Path

CELL = "sg13g2_antennanp"
PIN_LINE = re.compile(r"^(\s*)pin \(A\) \{\n")


def patch(text, name):
    start = text.find(f"cell ({CELL})")
    if start < 0 or text.find(f"cell ({CELL})", start + 1) >= 0:
        raise SystemExit(f"diode_liberty: {name}: not exactly one cell {CELL}")
    end = text.find("\n  cell (", start + 1)
    end = len(text) if end < 0 else end
    cell = text[start:end]
    if "fanout_load" in cell:
        raise SystemExit(f"diode_liberty: {name}: {CELL} already has a fanout_load")
    lines = cell.splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if PIN_LINE.match(line)]
    if len(hits) != 1:
        raise SystemExit(f"diode_liberty: {name}: {len(hits)} pin (A) groups in {CELL}, not 1")
    i = hits[0]
    indent = PIN_LINE.match(lines[i]).group(1)
    lines.insert(i + 1, f"{indent}  fanout_load : 0;\n")
    return text[:start] + "".join(lines) + text[end:]


def main(argv):
    if len(argv) < 3:
        raise SystemExit(__doc__)
    out = Path(argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for lib in argv[2:]:
        src = Path(lib)
        text = src.read_text()
        new = patch(text, src.name)
        if len(new.splitlines()) != len(text.splitlines()) + 1:
            raise SystemExit(f"diode_liberty: {src.name}: the copy is not one line longer")
        dest = out / src.name
        if not dest.exists() or dest.read_text() != new:
            dest.write_text(new)
        print(dest)


if __name__ == "__main__":
    main(sys.argv)
