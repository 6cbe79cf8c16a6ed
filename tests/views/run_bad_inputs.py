#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TECH_LEF = "/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def moved_pin(text):
    # clk one pin pitch to the right along the bottom edge
    match = re.search(r"(  PIN clk\n.*?RECT )(\S+) (\S+) (\S+) (\S+)", text, re.S)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    return text[:match.start(2)] + f"{x0 + 4.8:.3f} {y0:g} {x1 + 4.8:.3f} {y1:g}" + text[match.end(5):]


def chip_layer(text):
    # a small obstruction on TopMetal2 in the corner of the long leg
    return re.sub(r"^    LAYER TopMetal1 ;$", "    LAYER TopMetal2 ;\n      RECT 0 0 10 10 ;\n    LAYER TopMetal1 ;",
                  text, count=1, flags=re.M)


def shifted_setup(text):
    # Both the rise and the fall setup constraint of s_axis_tvalid 50 ps larger,
    # since only the larger of the two sets the slack.
    start = text.index('pin("s_axis_tvalid")')
    setup = text.index("setup_rising", start)
    end = text.index("\n      }\n", setup)
    group = re.sub(r'values\("(-?[\d.]+)"\)', lambda match: f'values("{float(match.group(1)) + 0.050:.5f}")',
                   text[setup:end])
    return text[:setup] + group + text[end:]


def later_hold(text, name="m_axis_tvalid"):
    # the early clock-to-output arc of one output 50 ps later
    start = text.index(f'pin("{name}")')
    early = text.index("timing()", start)
    end = text.index("\n      }\n", early)
    lines, group = [], ""
    for line in text[early:end].split("\n"):
        match = re.match(r"\s*(\w+)\(template_1\) \{$", line)
        group = match.group(1) if match else group
        values = re.match(r'(\s*values\(")([^"]*)("\);)$', line)
        if values and group in ("cell_rise", "cell_fall"):
            shifted = ",".join(f"{float(value) + 0.050:.5f}" for value in values.group(2).split(","))
            line = values.group(1) + shifted + values.group(3)
        lines.append(line)
    return text[:early] + "\n".join(lines) + text[end:]


def nominal_capacitance(source, target):
    # the slow corner written with the typical unit of capacitance
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            writing.write("*C_UNIT 1 PF\n" if line.startswith("*C_UNIT") else line)


def lower_resistance(source, target):
    # every resistance 10% low
    section = False
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("*"):
                section = line.startswith("*RES")
            elif section and line.strip():
                words = line.split()
                line = " ".join(words[:3] + [f"{float(words[3]) * 0.9:g}"]) + "\n"
            writing.write(line)


def looser_input(text):
    # stream inputs 100 ps later than the budget allows
    match = re.search(r"^set_input_delay -clock clk -max (\S+) ", text, re.M)
    return text[:match.start(1)] + f"{float(match.group(1)) - 0.100:.3f}" + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--results", default="build/flow/results/ihp-sg13g2/mtf/base")
    parser.add_argument("--work", default="build/views-work/bad")
    parser.add_argument("--model-sdc", default="build/views-work/mtf_func_model.sdc")
    parser.add_argument("--signoff-parasitics", default="build/signoff/mtf/parasitics")
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--corner", default="fast")
    args = parser.parse_args()

    views, work = ROOT / args.views, ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    database = str(ROOT / args.results / "6_final.odb")
    lef = (views / "lef/mtf.lef").read_text()

    # the abstract that OpenROAD writes: the bounding rectangle, obstructed everywhere
    (work / "abstract.tcl").write_text(f"read_db {database}\nwrite_abstract_lef -bloat_occupied_layers {work}/rectangle.lef\n")
    if run(["openroad", "-no_init", "-exit", str(work / "abstract.tcl")], work / "abstract.log") != 0:
        sys.exit("run_bad_inputs: write_abstract_lef failed")
    (work / "moved.lef").write_text(moved_pin(lef))
    (work / "topmetal2.lef").write_text(chip_layer(lef))

    gds = str(views / "gds/mtf.gds")

    def lef_check(path, layout=gds):
        return ["openroad", "-python", "-exit", "flow/check_lef.py", str(path), "--database", database,
                "--gds", layout, "--config", "signoff/mtf.toml"]

    def drop_in(path):
        return ["openroad", "-python", "-exit", "flow/check_drop_in.py", str(path),
                "--tech-lef", args.pdk_root + TECH_LEF, "--work", str(work / "drop_in")]

    cases = [
        ("rectangular LEF, LEF check", lef_check(work / "rectangle.lef")),
        ("rectangular LEF, drop-in trial", drop_in(work / "rectangle.lef")),
        ("clk moved by one pitch, LEF check", lef_check(work / "moved.lef")),
        ("obstruction on TopMetal2, LEF check", lef_check(work / "topmetal2.lef")),
        ("obstruction on TopMetal2, drop-in trial", drop_in(work / "topmetal2.lef")),
        ("missing GDS, LEF check", lef_check(views / "lef/mtf.lef", str(work / "none.gds"))),
    ]

    corner = args.corner
    liberty = views / f"lib/mtf_{corner}.lib"
    early = views / f"lib/mtf_{corner}_early.lib"
    (work / f"mtf_{corner}.lib").write_text(shifted_setup(liberty.read_text()))
    cases.append((f"s_axis_tvalid setup 50 ps off at {corner}, Liberty check",
                  [sys.executable, "flow/check_liberty.py", "--database", database, "--jobs", "2",
                   "--sdc", str(ROOT / args.model_sdc), "--work", str(work / "liberty"),
                   "--corner", f"{corner}={work}/mtf_{corner}.lib,{early},{views}/spef/mtf_{corner}.spef"],
                  "setup slack of the inputs"))

    (work / f"mtf_{corner}_early.lib").write_text(later_hold(early.read_text()))
    cases.append((f"m_axis_tvalid minimum delay 50 ps long at {corner}, Liberty check",
                  [sys.executable, "flow/check_liberty.py", "--database", database, "--jobs", "2",
                   "--sdc", str(ROOT / args.model_sdc), "--work", str(work / "liberty_hold"),
                   "--corner", f"{corner}={liberty},{work}/mtf_{corner}_early.lib,{views}/spef/mtf_{corner}.spef"],
                  "hold slack of the outputs"))

    signoff = ROOT / args.signoff_parasitics
    nominal_capacitance(views / "spef/mtf_slow.spef", work / "mtf_slow.spef")
    cases.append(("slow SPEF at the typical unit of capacitance, SPEF check",
                  [sys.executable, "flow/check_spef.py",
                   "--corner", f"slow={work}/mtf_slow.spef,{signoff}/slow_1p08V_125C.spef"], "total capacitance"))
    lower_resistance(views / "spef/mtf_typ.spef", work / "mtf_typ.spef")
    cases.append(("typical SPEF with every resistance 10% low, SPEF check",
                  [sys.executable, "flow/check_spef.py",
                   "--corner", f"typ={work}/mtf_typ.spef,{signoff}/typ_1p20V_25C.spef"], "total resistance"))
    cases.append(("missing sign-off parasitics, SPEF check",
                  [sys.executable, "flow/check_spef.py",
                   "--corner", f"fast={views}/spef/mtf_fast.spef,{work}/none.spef"]))

    (work / "mtf_func.sdc").write_text(looser_input((views / "sdc/mtf_func.sdc").read_text()))
    cases.append(("stream input delay 100 ps short, SDC check",
                  [sys.executable, "flow/check_sdc.py", "--database", database,
                   "--spef", str(views / "spef/mtf_{corner}.spef"), "--work", str(work / "sdc"),
                   "--mode", f"constraints/func.sdc={work}/mtf_func.sdc", "--jobs", "2"]))

    passed = failed = 0
    for index, (name, command, *rule) in enumerate(cases):
        log = work / f"case{index}.log"
        code = run(command, log)
        expected = 2 if name.startswith("missing") else 1
        failures = [line for line in log.read_text().splitlines() if line.startswith("FAIL")]
        # where a rule is named, that rule must be among the failures
        failures = [line for line in failures if not rule or rule[0] in line]
        if code == expected and failures:
            passed += 1
            print(f"caught: {name} (exit {code}): {failures[0]}")
        else:
            failed += 1
            print(f"MISSED: {name} (exit {code}, expected {expected}), see {log}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
