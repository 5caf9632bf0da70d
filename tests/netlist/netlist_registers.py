#!/usr/bin/env python3
# Unknown control registers of a gate netlist

import argparse
import os
import re
import sys
from collections import OrderedDict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vcd_unknowns import CONTROL, report_unknowns  # noqa: E402

FLOP = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
INDEX = re.compile(r"(\[\d+\])+$")
ANONYMOUS = re.compile(r"^_\d+_$")
ASSIGN = re.compile(r"^\s*assign\s+(\w+)\s*=\s*(\w+_q)\s*;", re.M)


def log(message):
    print(f"netlist_registers: {message}", flush=True)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def find_flops(netlist):
    """Instance and Q net of every flop and latch in the netlist"""
    with open(netlist) as handle:
        text = handle.read()
    flops = []
    for match in INSTANCE.finditer(text):
        master, instance, pins = match.groups()
        if not FLOP.match(master):
            continue
        q_match = Q_PIN.search(pins)
        q_net = plain(q_match.group(1)) if q_match else "-"
        flops.append((plain(instance), q_net))
    return flops


def register_name(instance, q_net):
    """The RTL name Yosys kept in the instance, or else in the net it drives"""
    if "$" in instance:
        return instance.split("$", 1)[0]
    if not ANONYMOUS.match(instance):
        return instance
    if q_net != "-" and not ANONYMOUS.match(q_net):
        return q_net
    return None


def leaf(name):
    word = INDEX.sub("", name).rsplit(".", 1)[-1]
    return word[:-2] if word.endswith("_q") else word


def read_aliases(rtl_files):
    """Registers of the RTL behind each output port that a register drives directly"""
    aliases = {}
    for path in rtl_files:
        with open(path) as handle:
            for port, register in ASSIGN.findall(handle.read()):
                aliases.setdefault(port, set()).add(register)
    return aliases


def is_control(register, aliases):
    """Judge a flop by its register name, or by the RTL registers behind its port name

    Yosys names a flop that drives an output port after the port, so the register name is
    lost: the last stage of u_write_gray_sync is called q, not stage2_q. For such a flop the
    registers that the RTL assigns to a port of that name are judged as well, and one control
    name among them is enough.
    """
    names = [leaf(register)]
    if not INDEX.sub("", register).endswith("_q"):
        names.extend(name[:-2] for name in aliases.get(leaf(register), ()))
    return any(CONTROL.search(name) for name in names)


def write_include(arguments):
    flops = find_flops(arguments.netlist)
    if not flops:
        log(f"FAIL (no flops in {arguments.netlist})")
        return 1

    # Write the snapshot task, one line a flop
    with open(arguments.include, "w") as handle:
        handle.write("// Flop values of the netlist\n\n")
        handle.write("task automatic write_registers(input string file_name);\n")
        handle.write("  int handle;\n")
        handle.write("  handle = $fopen(file_name, \"w\");\n")
        handle.write("  if (handle == 0) begin\n")
        handle.write("    $display(\"reset_xsim_tb: FAIL (cannot write %s)\", file_name);\n")
        handle.write("    $finish;\n")
        handle.write("  end\n")
        for instance, q_net in flops:
            handle.write(f"  $fdisplay(handle, \"{instance} {q_net} %b\", dut.\\{instance} .Q);\n")
        handle.write("  $fclose(handle);\n")
        handle.write("endtask\n")
    log(f"{len(flops)} flops of {arguments.netlist} listed in {arguments.include}")
    return 0


def check_table(arguments):
    expected = len(find_flops(arguments.netlist))
    aliases = read_aliases(arguments.rtl)
    if not aliases:
        log("FAIL (no port of the RTL is driven straight from a register)")
        return 1
    log(f"{len(aliases)} port names traced to their registers in {len(arguments.rtl)} RTL files")
    registers = OrderedDict()
    unnamed = []
    outside = 0
    rows = 0
    with open(arguments.table) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 3 or not re.fullmatch(r"[01xXzZ]", words[2]):
                log(f"FAIL (line {number} of {arguments.table} not understood: {line.strip()})")
                return 1
            rows += 1
            instance, q_net, value = words
            register = register_name(instance, q_net)
            if register is None:
                unnamed.append(instance)
                continue
            if not register.startswith("u_core."):
                outside += 1
                continue
            entry = registers.setdefault(INDEX.sub("", register), {"control": False, "bits": []})
            entry["control"] |= is_control(register, aliases)
            entry["bits"].append((register, value.lower()))

    # Every flop of the netlist must be in the table, with a name to judge it by
    if rows != expected:
        log(f"FAIL ({rows} flops in the table, {expected} in the netlist)")
        return 1
    if unnamed:
        log(f"FAIL ({len(unnamed)} flops without a register name, first {unnamed[0]})")
        return 1

    # Data registers may stay unknown until first written
    checked = 0
    unknown = []
    other_unknown = set()
    for name, entry in registers.items():
        bad = [(bit, value) for bit, value in entry["bits"] if value not in "01"]
        if not entry["control"]:
            if bad:
                other_unknown.add(leaf(name))
            continue
        checked += len(entry["bits"])
        unknown.extend(bad)
    if other_unknown:
        log(f"data registers still unknown, not checked: {', '.join(sorted(other_unknown))}")
    if outside:
        log(f"{outside} flops outside u_core, not checked")

    control = sum(1 for entry in registers.values() if entry["control"])
    log(f"{checked} control flops in {control} registers checked of {rows} flops")
    return report_unknowns(log, unknown, checked, arguments.show)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="write the snapshot task for the bench")
    listing.add_argument("netlist")
    listing.add_argument("--include", required=True)
    check = commands.add_parser("check", help="judge a snapshot table")
    check.add_argument("netlist")
    check.add_argument("table")
    check.add_argument("--rtl", nargs="+", required=True, help="RTL files the netlist was built from")
    check.add_argument("--show", type=int, default=40, help="unknown flops to list")
    arguments = parser.parse_args()
    if arguments.command == "list":
        return write_include(arguments)
    return check_table(arguments)


if __name__ == "__main__":
    sys.exit(main())
