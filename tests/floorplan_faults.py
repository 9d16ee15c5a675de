#!/usr/bin/env python3
"""Faulty copies of the placed DEF, each of which the floorplan check must fail."""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "scripts", "check_floorplan.py")


def turn_macro(text):
    return re.sub(r"(- u_bank0\.u_ram1\.u_macro fakeram7_256x256 \+ \w+ \( \d+ \d+ \)) N ;", r"\1 S ;", text, count=1)


def lower_bank(text):
    def move(match):
        return f"{match.group(1)} ( {match.group(2)} {int(match.group(3)) - 2700} ) {match.group(4)}"
    return re.sub(r"(- u_bank1\.u_ram1\.u_macro fakeram7_256x256 \+ \w+) \( (\d+) (\d+) \) (\w+)", move, text, count=1)


def move_pin(text):
    # Put tp_ready3 on the west edge, where only lane pins belong.
    def move(match):
        return f"{match.group(1)}( 120 {match.group(3)} )"
    return re.sub(r"(- tp_ready3 \+ NET.*?\+ (?:FIXED|PLACED) )\( (\d+) (\d+) \)", move, text, count=1, flags=re.S)


def cell_in_halo(text):
    macro = re.search(r"- u_bank2\.u_ram1\.u_macro fakeram7_256x256 \+ \w+ \( (\d+) (\d+) \)", text)
    x, y = int(macro.group(1)) - 1000, int(macro.group(2)) + 40000
    return re.sub(r"(- \S+ TAPCELL_ASAP7_75t_R [^;]*?\+ (?:PLACED|FIXED)) \( \d+ \d+ \)", rf"\1 ( {x} {y} )", text, count=1)


def high_signal_layers(settings):
    return re.sub(r"set signal_layers \{M2 M7\}", "set signal_layers {M2 M8}", settings)


FAULTS = [
    ("macro_r180", "macros", turn_macro, None),
    ("bank_off_edge", "macros", lower_bank, None),
    ("pin_wrong_side", "pins", move_pin, None),
    ("cell_in_halo", "keep-outs", cell_in_halo, None),
    ("signal_on_m8", "layers", None, high_signal_layers),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF that passes the check")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True, help="folder for the faulty copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    with open(arguments.def_file) as handle:
        layout = handle.read()
    with open(arguments.settings) as handle:
        settings = handle.read()

    passed = failed = 0
    for name, item, edit_layout, edit_settings in FAULTS:
        print(f"floorplan_faults: planting {name}")
        def_file = arguments.def_file
        settings_file = arguments.settings
        if edit_layout:
            changed = edit_layout(layout)
            def_file = os.path.join(arguments.out, f"{name}.def")
            with open(def_file, "w") as handle:
                handle.write(changed)
        if edit_settings:
            changed = edit_settings(settings)
            settings_file = os.path.join(arguments.out, f"{name}.tcl")
            with open(settings_file, "w") as handle:
                handle.write(changed)
        if changed in (layout, settings):
            print(f"FAIL  {name}: the fault could not be planted")
            failed += 1
            continue
        result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--netlist", arguments.netlist,
                                 "--settings", settings_file, "--allow-unstitched"], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and line.split()[1] == item]
        caught = result.returncode == 1 and bool(lines)
        print(f"{'PASS' if caught else 'FAIL'}  {name}: exit {result.returncode}, {lines[0] if lines else 'the item passed'}")
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
