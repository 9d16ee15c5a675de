#!/usr/bin/env python3
"""Timing abstract against the block"""

import argparse
import os
import re
import subprocess
import sys
from fnmatch import fnmatchcase
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_lef import CheckError, read_def, side  # noqa: E402

PORT_GROUPS = [
    ("lane 0 inputs", "in", "rx_data0* rx_marker0"),
    ("lane 1 inputs", "in", "rx_data1* rx_marker1"),
    ("lane 2 inputs", "in", "rx_data2* rx_marker2"),
    ("lane 3 inputs", "in", "rx_data3* rx_marker3"),
    ("tool-port outputs", "out", "tp_data* tp_valid* tp_last*"),
    ("tp_ready inputs", "in", "tp_ready*"),
    ("register inputs", "in", "reg_req reg_write reg_addr* reg_wdata*"),
    ("register outputs", "out", "reg_ack reg_error reg_rdata*"),
    ("scan inputs", "in", "scan_in*"),
    ("scan outputs", "out", "scan_out*"),
]
CLOCKS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "reg_clk"]
CORNERS = {"slow": "SS", "fast": "FF"}

# Allowed difference of model slack from block slack (ps)
# The model may read worse than the block because the top's driver charges the model pin's whole
# capacitance, where the extracted port net shields part of it. On the longest lane 3 input net (21.8 fF)
# the driver took 39.2 ps into the pin against 31.7 ps into the net at SS, 7.9 ps more under the 5% late
# derate that the top applies to it, and the slower slew moves the setup arc by up to about 1 ps, so the
# model read 8.2 ps worse there (r10 layout). It may read better only by the error of interpolating its
# tables and the drive of its clock pins, under 1 ps each on that layout.
WORSE_LIMIT = 10.0
BETTER_LIMIT = 2.0

TCL_COMMON = r"""
set_thread_count {threads}
define_corners {corner}
proc worst_slack {{check args}} {{
  set worst none
  foreach path_end [find_timing_paths -path_delay $check {{*}}$args -group_path_count 1 -endpoint_path_count 1] {{
    set slack [get_property $path_end slack]
    if {{$worst eq "none" || $slack < $worst}} {{
      set worst $slack
    }}
  }}
  return $worst
}}
proc report_groups {{groups}} {{
  foreach {{name direction patterns}} $groups {{
    set ports [get_ports $patterns]
    if {{![llength $ports]}} {{
      error "no port matches $patterns"
    }}
    set option [expr {{$direction eq "in" ? "-from" : "-to"}}]
    foreach check {{max min}} {{
      puts "SLACK|$name|$check|[worst_slack $check $option $ports]"
    }}
  }}
}}
"""

TCL_BLOCK = r"""
read_lef {tech_lef}
foreach lef {{{lefs}}} {{
  read_lef $lef
}}
foreach lib {{{libs}}} {{
  read_liberty -corner {corner} $lib
}}
read_db {db}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef -corner {corner} {spef}
puts "abstract: block read at the {corner} corner"

# Time the ports without clock reconvergence credit
# The model has no common clock path between a port register and the register that the budgets count from.
set sta_crpr_enabled 0
report_groups {{{groups}}}
set sta_crpr_enabled 1

# Write the constraints and read the reference arrivals
write_sdc {written_sdc}
set channel [open {written_sdc}]
set text [read $channel]
close $channel
set references {{}}
foreach {{match clock pin}} [regexp -all -inline -- {{-clock \[get_clocks \{{([^\}}]+)\}}\] [^\n]*-reference_pin \[get_pins \{{([^\}}]+)\}}\]}} $text] {{
  dict set references $clock $pin
}}
proc clock_arrival {{pin clock}} {{
  with_output_to_variable text [list report_arrival -scene {corner} -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {{$at < 0 || [scan [string range $text [expr {{$at + [string length $head]}}] end] %f:%f early late] != 2}} {{
    return ""
  }}
  return [list $early $late]
}}
dict for {{clock pin}} $references {{
  set times [clock_arrival [get_pins $pin] $clock]
  if {{$times eq ""}} {{
    error "no arrival of $clock at $pin"
  }}
  puts "REFERENCE|$clock|$pin|[join $times |]|[mean_clock_arrival $clock {corner}]"
}}

# Measure the insertion delay without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {{{clocks}}} {{
  set early_times {{}}
  set late_times {{}}
  set middle_times {{}}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {{
    set cell [$pin instance]
    if {{[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]}} {{
      continue
    }}
    set times [clock_arrival $pin $clock]
    if {{$times eq ""}} {{
      continue
    }}
    lassign $times early late
    lappend early_times $early
    lappend late_times $late
    lappend middle_times [expr {{($early + $late) / 2}}]
  }}
  if {{![llength $early_times]}} {{
    error "no register of $clock is timed"
  }}
  puts "INSERTION|$clock|[llength $early_times]|[tcl::mathfunc::min {{*}}$early_times]|[expr {{[tcl::mathop::+ {{*}}$middle_times] / [llength $middle_times]}}]|[tcl::mathfunc::max {{*}}$late_times]"
}}
puts "abstract: block done"
"""

TCL_MODEL = r"""
foreach lib {{{libs}}} {{
  read_liberty -corner {corner} $lib
}}
read_liberty -corner {corner} {model}
read_verilog {netlist}
link_design {top}
read_sdc {model_sdc}
puts "abstract: model read at the {corner} corner"
report_groups {{{groups}}}
puts "abstract: model done"
"""


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def tcl_groups():
    return " ".join(f"{{{name}}} {direction} {{{patterns}}}" for name, direction, patterns in PORT_GROUPS)


def corner_libraries(corner):
    libraries = os.environ["CELL_LIBS"].split()
    if corner == "fast":
        libraries = [library.replace("_SS_", "_FF_") for library in libraries]
    return libraries


def run_session(tool, threads, script, work, name):
    """Run a Tcl script in a timer session and return its log."""
    script_path = work / f"{name}.tcl"
    log_path = work / f"{name}.log"
    script_path.write_text(script)
    command = [tool, "-threads", str(threads), "-no_splash", "-exit", "-log", str(log_path), str(script_path)]
    print(f"abstract: running {name}", flush=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / f"{name}.out").write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-5:])
        raise CheckError(f"{name} ended with exit code {result.returncode}:\n{tail}")
    if "Error" in result.stdout:
        raise CheckError(f"{name} reported an error, see {work / (name + '.out')}")
    return result.stdout


def parse_records(text, kind, fields):
    records = []
    for line in text.splitlines():
        parts = line.strip().split("|")
        if parts[0] == kind:
            if len(parts) != fields + 1:
                raise CheckError(f"cannot read '{line.strip()}'")
            records.append(parts[1:])
    return records


def slacks(text, session):
    found = {}
    for name, check, value in parse_records(text, "SLACK", 3):
        if value == "none":
            raise CheckError(f"{session}: the group {name} has no {'setup' if check == 'max' else 'hold'} path")
        found[(name, check)] = float(value)
    for name, _, _ in PORT_GROUPS:
        for check in ("max", "min"):
            if (name, check) not in found:
                raise CheckError(f"{session}: no {check} slack for {name}")
    return found


def sdc_commands(path):
    """Commands of a written SDC, with continued lines joined."""
    commands = []
    current = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") and not current:
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            commands.append(current.strip())
        current = ""
    return commands


def model_constraints(written_sdc, references):
    """Port constraints of the block with each reference pin resolved at this corner."""
    lines = []
    for command in sdc_commands(written_sdc):
        word = command.split()[0]
        if word in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell",
                    "set_case_analysis"):
            lines.append(command)
        elif word in ("set_input_delay", "set_output_delay"):
            match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\] (.*)"
                             r"-reference_pin \[get_pins \{[^}]+\}\] (.*)$", command)
            if not match:
                raise CheckError(f"cannot read '{command[:100]}'")
            direction, delay, clock, options, ports = match.groups()
            sides = re.findall(r"-(min|max)\b", options)
            if len(sides) != 1:
                raise CheckError(f"expected one of -min and -max in '{command[:100]}'")
            early, late = references[clock]["early"], references[clock]["late"]
            if direction == "input":
                value = float(delay) + (late if sides[0] == "max" else early)
            else:
                value = float(delay) - (early if sides[0] == "max" else late)
            lines.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{{clock}}}] {options}{ports}")
        elif word == "set_timing_derate":
            # The top derates the model's arcs as it does any cell's. The setup and hold tables already
            # hold the block's own derates, and a derate does not touch a timing check.
            if "get_lib_cells" not in command and "get_cells" not in command:
                lines.append(command)
        elif word in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            if "get_cells" not in command and "get_pins" not in command and "get_clocks" not in command:
                lines.append(command)
    return "\n".join(lines) + "\n"


def model_netlist(block_netlist, top):
    """One-instance top of the model, with the block's ports."""
    declarations = []
    with open(block_netlist) as handle:
        in_module = False
        for line in handle:
            text = line.strip()
            if text.startswith("module "):
                in_module = True
                continue
            if not in_module:
                continue
            if text.startswith(("input ", "output ", "inout ")):
                declarations.append(text)
            elif text.startswith(("wire ", "assign ")) or re.match(r"^\S+\s+\S+\s*\(", text):
                break
    ports = [re.sub(r"^(input|output|inout)\s+(\[[^\]]+\]\s*)?", "", declaration).rstrip(";").strip()
             for declaration in declarations]
    if not ports:
        raise CheckError(f"no ports in {block_netlist}")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    return (f"module {top} ({', '.join(ports)});\n  " + "\n  ".join(declarations) +
            f"\n  rb_slice u_block (\n    {connections});\nendmodule\n")


def liberty_groups(text, kind):
    """Bodies of the Liberty groups of one kind, with their names: [(name, body)]."""
    groups = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        groups.append((match.group(1), text[match.end():index - 1]))
    return groups


def model_arcs(model):
    """Range of each kind of arc on each port group: {(group, clock pin, timing type, early or late): (low, high)}."""
    try:
        text = Path(model).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {model}: {error}") from error
    arcs = {}
    for pin, body in liberty_groups(text, "pin"):
        group = port_group(pin)
        if group is None:
            continue
        for _, timing in liberty_groups(body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";\s]+)", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";\s]+)", timing)
            # The model keeps the early clock-to-output arcs in groups with an sdf_cond.
            side = "early" if "sdf_cond" in timing else "late"
            values = [float(value)
                      for table_kind, table in re.findall(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)"
                                                          r"\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)\s*;", timing, re.S)
                      for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", table)]
            if not related or not kind or not values:
                continue
            key = (group, related.group(1), kind.group(1), side if kind.group(1).startswith(("rising", "falling")) else "")
            low, high = arcs.get(key, (min(values), max(values)))
            arcs[key] = (min(low, min(values)), max(high, max(values)))
    return arcs


def port_group(pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    for name, _, patterns in PORT_GROUPS:
        if any(fnmatchcase(pin, pattern) or fnmatchcase(base, pattern) for pattern in patterns.split()):
            return name
    return None


def pin_order(def_path):
    """Signal pins along each edge, buses folded into ranges."""
    die, pins = read_def(def_path)
    width, height = die[2] - die[0], die[3] - die[1]
    edges = {}
    for name, shapes in pins.items():
        relative = [(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1]) for layer, x0, y0, x1, y1 in shapes]
        edge = side(relative, width, height)
        if edge == "inside":
            continue
        x = (min(shape[1] for shape in relative) + max(shape[3] for shape in relative)) / 2
        y = (min(shape[2] for shape in relative) + max(shape[4] for shape in relative)) / 2
        # Read the west and east edges from north to south, the north and south edges from west to east.
        position = -y if edge in ("west", "east") else x
        edges.setdefault(edge, []).append((position, name, relative[0][0]))
    order = {}
    for edge, entries in edges.items():
        entries.sort()
        runs = []
        for _, name, layer in entries:
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = runs[-1] if runs else None
            if last and bit is not None and last["base"] == base and last["bit"] is not None \
                    and abs(bit - last["end"]) == 1 and (last["step"] in (0, bit - last["end"])):
                last["step"] = bit - last["end"]
                last["end"] = bit
                last["count"] += 1
            else:
                runs.append({"base": base, "bit": bit, "end": bit, "step": 0, "count": 1, "layer": layer})
        order[edge] = [(f"{run['base']}[{run['bit']}:{run['end']}]" if run["count"] > 1 else
                        (f"{run['base']}[{run['bit']}]" if run["bit"] is not None else run["base"]),
                        run["count"], run["layer"]) for run in runs]
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", default="openroad", help="timer command, with OpenROAD's command line")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints that the block is timed with")
    parser.add_argument("--model", nargs=2, action="append", metavar=("CORNER", "LIBERTY"), required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", help="figures report to write")
    parser.add_argument("--worse-limit", type=float, default=WORSE_LIMIT)
    parser.add_argument("--better-limit", type=float, default=BETTER_LIMIT)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    figures = {}
    try:
        for variable in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "CELL_LIBS", "MACRO_LIBS"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        for path in [args.db, args.spef, args.netlist, args.def_file, args.sdc] + [model for _, model in args.model]:
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise CheckError(f"missing or empty: {path}")
        models = {}
        for corner, model in args.model:
            if corner not in CORNERS:
                raise CheckError(f"unknown corner {corner}")
            models[corner] = model

        netlist = work / "model_top.v"
        netlist.write_text(model_netlist(args.netlist, "rb_slice_top"))

        for corner, model in models.items():
            # Time the block on its layout
            written = work / f"block_{corner}.sdc"
            block_log = run_session(args.tool, args.threads, TCL_COMMON.format(threads=args.threads, corner=corner) +
                                    TCL_BLOCK.format(
                                        corner=corner, tech_lef=os.environ["TECH_LEF"],
                                        lefs=tcl_list(os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()),
                                        libs=tcl_list(corner_libraries(corner) + os.environ["MACRO_LIBS"].split()),
                                        db=args.db, sdc=args.sdc, spef=args.spef, groups=tcl_groups(),
                                        written_sdc=written, clocks=" ".join(CLOCKS)),
                                    work, f"block_{corner}")
            if "abstract: block done" not in block_log:
                raise CheckError(f"block_{corner} did not finish")
            block = slacks(block_log, f"block_{corner}")
            references = {}
            for clock, pin, early, late, mean in parse_records(block_log, "REFERENCE", 5):
                references[clock] = {"pin": pin, "early": float(early), "late": float(late), "mean": float(mean)}
            insertion = {}
            for clock, count, low, mean, high in parse_records(block_log, "INSERTION", 5):
                insertion[clock] = (int(count), float(low), float(mean), float(high))
            for clock in CLOCKS:
                if clock not in references or clock not in insertion:
                    raise CheckError(f"block_{corner}: no reference or insertion delay for {clock}")

            # Time the model under the same port constraints
            model_sdc = work / f"model_{corner}.sdc"
            model_sdc.write_text(model_constraints(written, references))
            model_log = run_session(args.tool, args.threads, TCL_COMMON.format(threads=args.threads, corner=corner) +
                                    TCL_MODEL.format(corner=corner, libs=tcl_list(corner_libraries(corner)),
                                                     model=model, netlist=netlist, top="rb_slice_top",
                                                     model_sdc=model_sdc, groups=tcl_groups()),
                                    work, f"model_{corner}")
            if "abstract: model done" not in model_log:
                raise CheckError(f"model_{corner} did not finish")
            timed = slacks(model_log, f"model_{corner}")

            # Compare worst slack per group and check
            print(f"\nWorst slack at the {corner} corner ({CORNERS[corner]}), block without reconvergence credit")
            print(f"{'Group':<18} {'Check':<6} {'Block ps':>10} {'Model ps':>10} {'Model-block':>12}  Result")
            for name, _, _ in PORT_GROUPS:
                for check in ("max", "min"):
                    difference = timed[(name, check)] - block[(name, check)]
                    result = "pass" if -args.worse_limit <= difference <= args.better_limit else "FAIL"
                    if result == "FAIL":
                        failures.append(f"{name} {'setup' if check == 'max' else 'hold'} at the {corner} corner: "
                                        f"model {timed[(name, check)]:.2f} ps, block {block[(name, check)]:.2f} ps")
                    print(f"{name:<18} {'setup' if check == 'max' else 'hold':<6} {block[(name, check)]:>10.2f} "
                          f"{timed[(name, check)]:>10.2f} {difference:>+12.2f}  {result}")

            # Report the model's arcs
            arcs = model_arcs(model)
            if not arcs:
                raise CheckError(f"no port arcs read from {model}")
            print(f"\nArcs of {model}, lowest and highest table value")
            print(f"{'Group':<18} {'Clock pin':<10} {'Arc':<20} {'Low ps':>9} {'High ps':>9}")
            for (group, related, kind, side), (low, high) in sorted(arcs.items()):
                label = f"{kind} {side}".strip()
                print(f"{group:<18} {related:<10} {label:<20} {low:>9.2f} {high:>9.2f}")
            for name, _, _ in PORT_GROUPS:
                if not any(key[0] == name for key in arcs):
                    failures.append(f"{model} has no arc on {name}")
            figures[corner] = {"insertion": insertion, "references": references}

        order = pin_order(args.def_file) if args.figures else {}
    except (CheckError, OSError) as error:
        print(f"abstract: FAIL, cannot check: {error}")
        return 1

    if args.figures:
        write_figures(Path(args.figures), figures, order, args)
        print(f"\nabstract: wrote {args.figures}")

    for failure in failures:
        print(f"abstract: FAIL {failure}")
    if failures:
        print(f"abstract: FAIL, {len(failures)} differences past the limits "
              f"({args.better_limit} ps better, {args.worse_limit} ps worse)")
        return 1
    print(f"abstract: PASS, every port group from {args.better_limit} ps better to {args.worse_limit} ps worse "
          f"than the block at the {' and '.join(models)} corners")
    return 0


def write_figures(path, figures, order, args):
    lines = ["rb_slice hand-off figures", "",
             f"From {args.db} and {args.spef}, pins from {args.def_file}.", ""]
    lines += ["Insertion delay at the register clock pins, without derates (ps)", "",
              f"{'Clock':<9} {'Corner':<7} {'Registers':>9} {'Min':>8} {'Mean':>8} {'Max':>8}"]
    for clock in CLOCKS:
        for corner in figures:
            count, low, mean, high = figures[corner]["insertion"][clock]
            lines.append(f"{clock:<9} {CORNERS[corner]:<7} {count:>9} {low:>8.1f} {mean:>8.1f} {high:>8.1f}")
    lines += ["", "Clock latency that each port budget counts from (ps)", "",
              "Budgets count from the arrival at a register near the mean of its clock, with 5% derates.",
              "Inputs add the late arrival to -max and the early one to -min. Outputs subtract the early arrival",
              "from -max and the late one from -min. The mean is over the clock's registers.", "",
              f"{'Group':<18} {'Clock':<9} {'Corner':<7} {'Early':>8} {'Late':>8} {'Mean':>8}  Reference register"]
    group_clocks = {"lane 0 inputs": "rx_clk0", "lane 1 inputs": "rx_clk1", "lane 2 inputs": "rx_clk2",
                    "lane 3 inputs": "rx_clk3", "tool-port outputs": "core_clk", "tp_ready inputs": "core_clk",
                    "register inputs": "reg_clk", "register outputs": "reg_clk",
                    "scan inputs": "core_clk, rx_clk0 to 3, reg_clk", "scan outputs": "core_clk, rx_clk0 to 3, reg_clk"}
    for name, _, _ in PORT_GROUPS:
        clocks = [group_clocks[name]] if group_clocks[name] in CLOCKS else CLOCKS
        for clock in clocks:
            for corner in figures:
                entry = figures[corner]["references"][clock]
                lines.append(f"{name:<18} {clock:<9} {CORNERS[corner]:<7} {entry['early']:>8.1f} {entry['late']:>8.1f} "
                             f"{entry['mean']:>8.1f}  {entry['pin']}")
    lines += ["", "Pin order along each edge", "",
              "West and east edges from north to south, north and south edges from west to east.", ""]
    for edge in ("north", "east", "south", "west"):
        runs = order.get(edge, [])
        lines.append(f"{edge.capitalize()} edge, {sum(count for _, count, _ in runs)} pins")
        for label, count, layer in runs:
            lines.append(f"  {label:<24} {count:>4} on {layer}")
        lines.append("")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
