#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# views_check.py    Liberty views against the flat design, port by port
# ------------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE          = os.path.dirname(os.path.abspath(__file__))
FLAT_TCL      = os.path.join(HERE, "views_flat.tcl")
WRAPPER_TCL   = os.path.join(HERE, "views_wrapper.tcl")
INSTANCE      = "u_block"
LIMIT_PS      = 5.0
FLAT_TIMEOUT  = 1200
VIEW_TIMEOUT  = 300


class Broken(Exception):
    pass


def run(command, env, log, timeout):
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    env={**os.environ, **env}, timeout=timeout)
        except FileNotFoundError:
            raise Broken(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise Broken(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Broken(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - start


def read_slacks(path):
    """{port: (direction, setup, hold)} and {reference pin: (late, early)}."""
    ports, references, ended = {}, {}, False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
            elif fields[0] == "reference" and len(fields) == 4:
                references[fields[1]] = (slack(fields[2]), slack(fields[3]))
            else:
                raise Broken(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not ended or not ports:
        raise Broken(f"{path} is cut short")
    return ports, references


def slack(text):
    """None for no path, CONST for a port held by case analysis, else ps."""
    if text in ("INF", "CONST"):
        return None if text == "INF" else text
    return float(text)


# ------------------------------------------------------------------------------
# Wrapper netlist from the Liberty view
# ------------------------------------------------------------------------------

def wrapper_verilog(lib_text, cell):
    if not re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % cell, lib_text, re.M):
        raise Broken(f"no cell {cell} in the Liberty view")
    widths = {name: (int(high), int(low)) for name, high, low in re.findall(
        r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', lib_text)}
    ports = []
    for kind, name, direction in re.findall(
            r'(bus|pin)\("([^"]+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', lib_text):
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and name not in widths:
            raise Broken(f"bus {name} has no type in the Liberty view")
        ports.append((name, direction, widths.get(name) if kind == "bus" else None))
    if not ports:
        raise Broken("no ports in the Liberty view")
    lines = ["module views_top ("]
    lines.append(",\n".join(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name}"
                            for name, direction, width in ports))
    lines.append(");")
    lines.append(f"  {cell} {INSTANCE} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------------------------
# Wrapper constraints from the hand-off SDC
# ------------------------------------------------------------------------------

REFERENCE  = re.compile(r"^(set_input_delay|set_output_delay) (-?[\d.]+) (.*?)-reference_pin \[get_pins \{([^}]*)\}\] (.*)$")
EXCEPTION  = re.compile(r"^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b")
OBJECTS    = re.compile(r"\[get_(ports|pins|cells) \{([^}]*)\}\]")


def sdc_lines(text):
    return [line.strip() for line in text.replace("\\\n", " ").split("\n")]


def reference_pins(text):
    return sorted({match.group(4) for line in sdc_lines(text) if (match := REFERENCE.match(line))})


def option_objects(line, option):
    """The bracketed objects after -from or -to, as text, or an empty string."""
    at = line.find(f" {option} [")
    if at < 0:
        return ""
    start = at + len(option) + 2
    depth = 0
    for end in range(start, len(line)):
        depth += {"[": 1, "]": -1}.get(line[end], 0)
        if depth == 0:
            return line[start:end + 1]
    raise Broken(f"unbalanced brackets after {option}: {line[:160]}")


def wrapper_sdc(text, arrivals):
    """The mode's constraints for the wrapper, and the lines it left out."""
    kept, dropped = [], 0
    for line in sdc_lines(text):
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        match = REFERENCE.match(line)
        if match:
            command, value, middle, pin, rest = match.groups()
            if "-clock_fall" in middle or "-max" not in middle and "-min" not in middle:
                raise Broken(f"reference pin delay without -max or -min, or on a falling edge: {line}")
            late, early = arrivals[pin]
            if late is None or early is None:
                raise Broken(f"no clock arrival at reference pin {pin}")
            arrival = late if "-max" in middle else early
            # The register's clock arrival counts into an input's launch and an
            # output's capture, as the reference pin does in the flat design.
            shifted = float(value) + arrival if command == "set_input_delay" else float(value) - arrival
            kept.append(f"{command} {shifted:.6f} {middle}{rest}")
            continue
        kinds = {kind for kind, _ in OBJECTS.findall(line)}
        if not kinds & {"pins", "cells"}:
            kept.append(line)
            continue
        if not EXCEPTION.match(line):
            raise Broken(f"line on inner objects not handled: {line[:160]}")
        sources, targets = option_objects(line, "-from"), option_objects(line, "-to")
        source_kinds = {kind for kind, _ in OBJECTS.findall(sources)}
        target_kinds = {kind for kind, _ in OBJECTS.findall(targets)}
        if source_kinds and target_kinds and "ports" not in source_kinds | target_kinds:
            dropped += 1
            continue
        if source_kinds == {"ports"} and target_kinds <= {"pins", "cells"} and target_kinds:
            # An exception from an input to its first registers ends at the
            # view's input pin, where the setup arc stands for those registers.
            ports = [name for _, name in OBJECTS.findall(sources)]
            pins = " ".join(f"{INSTANCE}/{name}" for name in ports)
            kept.append(line.replace(targets, f"[get_pins {{{pins}}}]"))
            continue
        raise Broken(f"exception on inner objects not handled: {line[:160]}")
    return "\n".join(kept) + "\n", dropped


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(flat, view, clocks):
    rows, faults = [], []
    for port in sorted(flat):
        direction, flat_setup, flat_hold = flat[port]
        if port in clocks or direction not in ("input", "output"):
            continue
        if port not in view:
            faults.append(f"{port} is missing from the view")
            continue
        _, view_setup, view_hold = view[port]
        for side, flat_value, view_value in (("setup", flat_setup, view_setup), ("hold", flat_hold, view_hold)):
            # A constant port and one without a path are both left untimed
            untimed = (flat_value in (None, "CONST"), view_value in (None, "CONST"))
            if all(untimed):
                continue
            if any(untimed):
                rows.append((port, direction, side, flat_value, view_value, None))
                faults.append(f"{port} {side}: timed in only one of flat ({fmt(flat_value)}) and view ({fmt(view_value)})")
                continue
            difference = view_value - flat_value
            rows.append((port, direction, side, flat_value, view_value, difference))
            if abs(difference) > LIMIT_PS:
                faults.append(f"{port} {side}: view {view_value:.1f} ps, flat {flat_value:.1f} ps, "
                              f"difference {difference:+.1f} ps")
    for port in sorted(set(view) - set(flat)):
        faults.append(f"{port} is in the view only")
    return rows, faults


def fmt(value):
    return "INF" if value is None else value if value == "CONST" else f"{value:.1f}"


def corner_check(corner, args, sdc_text, pins_file, verilog, work):
    flat_out = os.path.join(work, f"flat_{corner}.tsv")
    seconds = run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", FLAT_TCL],
                  {"CHECK_CORNER": corner, "CHECK_MODE": args.mode, "CHECK_ODB": args.odb, "CHECK_SDC": args.sdc,
                   "CHECK_SPEF": args.spef[corner], "CHECK_PINS": pins_file, "CHECK_OUT": flat_out},
                  os.path.join(work, f"flat_{corner}.log"), FLAT_TIMEOUT)
    flat, arrivals = read_slacks(flat_out)
    missing = [pin for pin in reference_pins(sdc_text) if pin not in arrivals]
    if missing:
        raise Broken(f"{corner}: no arrival read at {', '.join(missing)}")

    view_sdc, dropped = wrapper_sdc(sdc_text, arrivals)
    sdc_file = os.path.join(work, f"wrapper_{corner}.sdc")
    with open(sdc_file, "w") as output:
        output.write(view_sdc)
    view_out = os.path.join(work, f"view_{corner}.tsv")
    seconds += run(["sta", "-no_splash", "-exit", WRAPPER_TCL],
                   {"CHECK_CORNER": corner, "CHECK_LIB": args.lib[corner], "CHECK_VERILOG": verilog,
                    "CHECK_SDC": sdc_file, "CHECK_OUT": view_out},
                   os.path.join(work, f"view_{corner}.log"), VIEW_TIMEOUT)
    view, _ = read_slacks(view_out)
    return flat, view, dropped, seconds


def main():
    parser = argparse.ArgumentParser(description="Port slacks through the Liberty views against the flat design")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--mode", required=True, choices=("func", "shift"))
    parser.add_argument("--sdc", required=True, help="the mode's hand-off SDC")
    parser.add_argument("--lib-ss", required=True)
    parser.add_argument("--lib-ff", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-ff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.lib = {"SS": args.lib_ss, "FF": args.lib_ff}
    args.spef = {"SS": args.spef_ss, "FF": args.spef_ff}
    os.makedirs(args.work, exist_ok=True)
    report = os.path.join(args.work, "report.txt")

    try:
        for path in (args.odb, args.sdc, args.lib_ss, args.lib_ff, args.spef_ss, args.spef_ff):
            if not os.path.isfile(path):
                raise Broken(f"{path} is missing")
        with open(args.sdc) as source:
            sdc_text = source.read()
        clocks = set(re.findall(r"^create_clock .*\[get_ports \{([^}]*)\}\]", sdc_text, re.M))
        if not clocks:
            raise Broken(f"no clock in {args.sdc}")
        pins_file = os.path.join(args.work, "reference_pins.txt")
        with open(pins_file, "w") as output:
            output.write("\n".join(reference_pins(sdc_text)) + "\n")

        verilogs = {}
        for corner in ("SS", "FF"):
            with open(args.lib[corner]) as source:
                verilogs[corner] = os.path.join(args.work, f"wrapper_{corner}.v")
                with open(verilogs[corner], "w") as output:
                    output.write(wrapper_verilog(source.read(), "tls_record_engine"))

        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {corner: pool.submit(corner_check, corner, args, sdc_text, pins_file, verilogs[corner], args.work)
                    for corner in ("SS", "FF")}
            results = {corner: job.result() for corner, job in jobs.items()}
    except (Broken, OSError, KeyError, ValueError) as error:
        print(f"FAIL views-check {args.mode}: cannot run: {error}")
        return 2

    failed = False
    with open(report, "w") as output:
        output.write("mode\tcorner\tport\tdirection\tcheck\tflat_ps\tview_ps\tdifference_ps\n")
        for corner, (flat, view, dropped, seconds) in results.items():
            rows, faults = compare(flat, view, clocks)
            for port, direction, side, flat_value, view_value, difference in rows:
                output.write(f"{args.mode}\t{corner}\t{port}\t{direction}\t{side}\t{fmt(flat_value)}\t{fmt(view_value)}\t"
                             f"{'n/a' if difference is None else f'{difference:+.2f}'}\n")
            compared = [row for row in rows if row[5] is not None]
            print(f"{args.mode} {corner}: {len({row[0] for row in rows})} ports, {len(compared)} slacks compared, "
                  f"{dropped} inner exceptions left to the view, {seconds:.0f} s")
            for side in ("setup", "hold"):
                for direction in ("input", "output"):
                    chosen = [row for row in compared if row[2] == side and row[1] == direction]
                    if chosen:
                        worst = max(chosen, key=lambda row: abs(row[5]))
                        print(f"  {side:5} {direction:6} {len(chosen):4} ports, worst {worst[5]:+6.1f} ps at "
                              f"{worst[0]} (flat {worst[3]:.1f}, view {worst[4]:.1f})")
            for fault in faults[:20]:
                print(f"  over the limit: {fault}")
            if len(faults) > 20:
                print(f"  ... {len(faults) - 20} more in {report}")
            if not compared:
                faults.append("nothing compared")
            failed |= bool(faults)
    print(f"{'FAIL' if failed else 'PASS'} views-check {args.mode}: limit {LIMIT_PS:.0f} ps, table in {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
