#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)


def bank_files():
    with open(os.path.join(ROOT, "designs", "compactor_bank.json")) as design:
        return json.load(design)["files"]


UNITS = {
    "drain_picker": {
        "files": ["rtl/common/compactor_pkg.sv", "rtl/bank/drain_picker.sv"],
        "reset": "reset=1",
        "constants": [],
        "boxes": [],
    },
    "directory_slot": {
        "files": ["rtl/common/compactor_pkg.sv", "rtl/common/clock_gate.sv", "rtl/bank/directory_slot.sv",
                  f"{HERE}/icg_cell.sv"],
        "reset": "reset=1",
        "constants": ["scan_en=0"],
        "boxes": [],
    },
    "compactor_bank": {
        "files": None,
        "reset": "rst_n=0",
        "constants": ["scan_en=0"],
        "boxes": ["fakeregfile_128x64"],
    },
    "picker_reset_rule": {
        "files": ["rtl/common/compactor_pkg.sv", "rtl/bank/drain_picker.sv", f"{HERE}/picker_reset_rule.sv"],
        "reset": "reset=1",
        "reset_cycles": 1,
        "constants": [],
        "boxes": [],
    },
    "slot_reset_rule": {
        "files": ["rtl/common/compactor_pkg.sv", "rtl/common/clock_gate.sv", "rtl/bank/directory_slot.sv",
                  f"{HERE}/icg_cell.sv", f"{HERE}/slot_reset_rule.sv"],
        "reset": "reset=1",
        "reset_cycles": 1,
        "constants": ["scan_en=0"],
        "boxes": [],
    },
    "drain_tree": {
        "files": ["rtl/common/compactor_pkg.sv", "rtl/common/clock_gate.sv", "rtl/common/sram_128x64.sv",
                  "rtl/top/drain_side.sv", "rtl/top/drain_merge.sv", "rtl/top/write_buffer.sv", f"{HERE}/icg_cell.sv",
                  f"{HERE}/drain_tree.sv"],
        "reset": "core_reset=1",
        "constants": ["scan_en=0"],
        "boxes": ["fakeregfile_128x64"],
    },
    "buffer_rules": {
        "files": ["rtl/common/compactor_pkg.sv", "rtl/common/sram_128x64.sv", "rtl/top/write_buffer.sv",
                  f"{HERE}/buffer_rules.sv"],
        "reset": "core_reset=1",
        "constants": ["beat_issued=0"],
        "boxes": ["fakeregfile_128x64"],
    },
}

# every unit holds its reset for 2 cycles, because rst_n at its minimum length sets the bank's registered reset for 2
# edges
RESET_CYCLES = 2


def fail(message):
    print(f"mutants: {message}", file=sys.stderr)
    sys.exit(1)


class Netlist:
    def __init__(self, path, top):
        with open(path) as design:
            modules = json.load(design)["modules"]
        if top not in modules:
            fail(f"no module {top} in {path}")
        self.top = top
        self.cells = modules[top]["cells"]
        self.netnames = modules[top]["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.driver[bit] = (name, pin)

    def bits(self, net):
        if net not in self.netnames:
            fail(f"no net {net} in {self.top}")
        return self.netnames[net]["bits"]

    def driven(self, bits, kind, pin):
        owners = {self.driver.get(bit) for bit in bits}
        if len(owners) != 1 or None in owners:
            return None
        name, driven_pin = owners.pop()
        return name if driven_pin == pin and self.cells[name]["type"] == kind else None

    def source(self, name):
        return os.path.basename(self.cells[name]["attributes"].get("src", "").split("|")[0])


def source_line(path, text):
    with open(os.path.join(ROOT, path)) as source:
        lines = [number for number, line in enumerate(source, 1) if text in line]
    if len(lines) != 1:
        fail(f"expected one line of {path} with '{text}', found {len(lines)}")
    return lines[0]


def offset_reads(netlist, steps):
    # one read of full_offset[group] for each step of the full picker's round-robin loop
    last = netlist.bits("full_last_group")
    line = source_line("rtl/bank/drain_picker.sv", "!full_choice_valid && full_offer[group]")
    found = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "$memrd_v2" or not netlist.source(name).startswith(f"drain_picker.sv:{line}."):
            continue
        address = cell["connections"]["ADDR"]
        if address == last:
            step = 8
        else:
            adder = netlist.driven(address, "$add", "Y")
            if adder is None or netlist.cells[adder]["connections"]["A"] != last:
                fail(f"read {name} has an address that is not full_last_group plus a step")
            step = sum(1 << index for index, bit in enumerate(netlist.cells[adder]["connections"]["B"]) if bit == "1")
        if step in found:
            fail(f"two reads for step {step}")
        found[step] = name
    if sorted(found) != list(range(1, 9)):
        fail(f"expected reads for steps 1 to 8, found {sorted(found)}")
    return [(found[step], "DATA", 3, "const0", f"step {step}, address full_last_group + {step % 8}")
            for step in steps]


def reset_branch(netlist, register, reset):
    # the multiplexer that proc leaves for the reset branch of one register
    register_bits = netlist.bits(register)
    flops = [name for name, cell in netlist.cells.items()
             if cell["type"] == "$dff" and cell["connections"]["Q"] == register_bits]
    if len(flops) != 1:
        fail(f"{register} is not driven by one register")
    selector = netlist.driven(netlist.cells[flops[0]]["connections"]["D"], "$mux", "Y")
    if selector is None or netlist.cells[selector]["connections"]["S"] != netlist.bits(reset):
        fail(f"the data of {register} does not come from a multiplexer on {reset}")
    return selector


def reset_hold(netlist, register, reset="reset", mode="const0"):
    selector = reset_branch(netlist, register, reset)
    return [(selector, "S", 0, mode, f"selects the reset branch of {register}")]


def reset_value(netlist, register, bit, reset="reset"):
    # bit of the value that the reset branch loads, inverted
    selector = reset_branch(netlist, register, reset)
    loaded = netlist.cells[selector]["connections"]["B"][bit]
    return [(selector, "B", bit, "inv", f"bit {bit} of the value loaded in the reset branch of {register} ({loaded})")]


def count_without_take(netlist, side):
    # counted_waves of one drain side loaded every cycle, not only with the last beat taken
    counted = f"g_side[{side}].u_drain_side.counted_waves"
    selector = reset_branch(netlist, counted, "core_reset")
    taken = netlist.driven(netlist.cells[selector]["connections"]["A"], "$mux", "Y")
    if taken is None or netlist.cells[taken]["connections"]["S"] != netlist.bits(f"g_side[{side}].u_drain_side.take_last"):
        fail(f"{counted} does not load through a multiplexer on take_last")
    return [(taken, "S", 0, "const1", f"take_last as the condition of {counted}")]


def valid_and_not_eligible(netlist):
    valid = netlist.bits("valid")
    eligible = netlist.bits("eligible")
    found = []
    for name, cell in netlist.cells.items():
        if cell["type"] != "$and" or cell["connections"]["A"] != valid:
            continue
        inverter = netlist.driven(cell["connections"]["B"], "$not", "Y")
        if inverter and netlist.cells[inverter]["connections"]["A"] == eligible:
            found.append(name)
    if len(found) != 1:
        fail(f"expected one 'valid & ~eligible', found {len(found)}")
    return [(found[0], "Y", 0, "const1", "'valid & ~eligible' in becomes_eligible")]


def valid_and_waiting(netlist):
    valid = netlist.bits("valid")
    waiting = netlist.bits("waiting")
    found = [name for name, cell in netlist.cells.items()
             if cell["type"] == "$and" and cell["connections"]["A"] == valid and cell["connections"]["B"] == waiting]
    if len(found) != 1:
        fail(f"expected one 'valid & waiting', found {len(found)}")
    return [(found[0], "Y", 0, "const1", "'valid & waiting' in predecessor_gone")]


def valid_and_waiting_low(netlist):
    cell, pin, bit, mode, description = valid_and_waiting(netlist)[0]
    return [(cell, pin, bit, "const0", "'valid & waiting' at 0 in predecessor_gone, so waiting is never cleared")]


def ready_mask(netlist):
    # the wrapper's AND of each ready output with ~reset_seen
    found = []
    for output in ("ready_full", "ready_partial"):
        gate = netlist.driven(netlist.bits(output), "$and", "Y")
        if gate is None or netlist.cells[gate]["connections"]["A"] != netlist.bits(f"slot_{output}"):
            fail(f"{output} is not the slot's output masked by an AND")
        found.append((gate, "B", 0, "const1", f"{output} unmasked"))
    return found


def gate_enable(netlist, gate):
    driver = netlist.driven(netlist.bits(f"{gate}.open"), "$or", "Y")
    if driver is None:
        fail(f"{gate}.open is not driven by an OR")
    return [(driver, "Y", 0, "const1", f"{gate}.open")]


MUTANTS = {
    "picker_step1": ("drain_picker", "bank 3: bit 3 of full_offset[group] at 0 in the first group tried",
                     lambda netlist: offset_reads(netlist, [1])),
    "slot_followed_reset": ("directory_slot",
                            "bank 93 and 98, bank 93 (seed 2): reset lost as the condition of followed",
                            lambda netlist: reset_hold(netlist, "followed")),
    "slot_eligible": ("directory_slot", "bank 104, bank 18 (seed 2): 'valid & ~eligible' at 1 in becomes_eligible",
                      valid_and_not_eligible),
    "slot_waiting": ("directory_slot", "bank 100: 'valid & waiting' at 1 in predecessor_gone", valid_and_waiting),
    "slot_waiting_low": ("directory_slot", "'valid & waiting' at 0 in predecessor_gone", valid_and_waiting_low),
    "bank_waves_reset": ("compactor_bank", "bank 92: reset lost as the condition of slot 125's waves",
                         lambda netlist: reset_hold(netlist, "u_line_directory.g_slot[125].u_slot.waves")),
    "slot_full_reset": ("directory_slot", "bank 105, bank 98 (seed 2): reset lost as the condition of full",
                        lambda netlist: reset_hold(netlist, "full")),
    "picker_partial_offer": ("drain_picker", "top 11 (seed 2): reset lost as the condition of partial_offer",
                             lambda netlist: reset_hold(netlist, "partial_offer")),
    "picker_partial_offer_rule": ("picker_reset_rule", "top 11 (seed 2): reset lost as the condition of "
                                  "partial_offer", lambda netlist: reset_hold(netlist, "u_picker.partial_offer",
                                                                              reset="u_picker.reset")),
    "slot_ready_after_reset": ("slot_reset_rule", "no ready output in the cycle after a reset edge", ready_mask),
    "slot_ready_valid_reset": ("slot_reset_rule", "ready outputs unmasked, and reset lost as the condition of valid",
                               lambda netlist: ready_mask(netlist) + reset_hold(netlist, "u_slot.valid",
                                                                                reset="u_slot.reset")),
    "picker_pick_valid_rule": ("picker_reset_rule", "reset lost as the condition of partial_pick_valid",
                               lambda netlist: reset_hold(netlist, "u_picker.partial_pick_valid",
                                                          reset="u_picker.reset")),
    "bank_waves_bit0": ("compactor_bank", "bank 23 (seed 2): bit 0 of slot 0's waves inverted while the reset holds "
                        "them", lambda netlist: reset_value(netlist, "u_line_directory.g_slot[0].u_slot.waves", 0)),
    "buffer_credit": ("buffer_rules", "top 23 (seed 2): the ring's credit reset to 129, W stalled",
                      lambda netlist: reset_value(netlist, "u_buffer.credit", 0, reset="u_buffer.core_reset")),
    "bank_followed_reset_inverted": ("compactor_bank",
                                     "bank 107 (seed 2): reset inverted as the condition of slot 84's followed",
                                     lambda netlist: reset_hold(netlist, "u_line_directory.g_slot[84].u_slot.followed",
                                                                mode="inv")),
    "bank_none": ("compactor_bank", "no mutation", lambda netlist: []),
    "drain_count_without_take": ("drain_tree", "the west side's counted_waves loaded without take_last",
                                 lambda netlist: count_without_take(netlist, 0)),
    "drain_word_unmasked": ("drain_tree", "no mutation, the tag macro's write data compared also without its write "
                            "enable", lambda netlist: []),
    "drain_waves_valid": ("drain_tree", "no mutation, each bank's drain_waves free in the other copy while its "
                          "drain_valid is low", lambda netlist: []),
    "bank_waves_reset_valid": ("compactor_bank", "bank 92: reset lost as the condition of slot 125's waves, "
                               "drain_waves compared while drain_valid",
                               lambda netlist: reset_hold(netlist, "u_line_directory.g_slot[125].u_slot.waves")),
    "bank_waves_bit0_valid": ("compactor_bank", "bank 23 (seed 2): bit 0 of slot 0's waves inverted while the reset "
                              "holds them, drain_waves compared while drain_valid",
                              lambda netlist: reset_value(netlist, "u_line_directory.g_slot[0].u_slot.waves", 0)),
    "picker_all": ("drain_picker", "bit 3 of full_offset[group] at 0 in every group tried",
                   lambda netlist: offset_reads(netlist, range(1, 9))),
    "slot_valid_reset": ("directory_slot", "reset lost as the condition of valid",
                         lambda netlist: reset_hold(netlist, "valid")),
    "slot_tag_gate_open": ("directory_slot", "the tag's clock gate always open",
                           lambda netlist: gate_enable(netlist, "u_tag_gate")),
    "slot_full_reset_inverted": ("directory_slot", "reset inverted as the condition of full",
                                 lambda netlist: reset_hold(netlist, "full", mode="inv")),
    "slot_followed_reset_inverted": ("directory_slot", "bank 107 (seed 2): reset inverted as the condition of followed",
                                     lambda netlist: reset_hold(netlist, "followed", mode="inv")),
}


# outputs compared only while a valid is high, inputs that each copy takes apart, and ABC's dprove in place of pdr
MITERS = {
    "bank_waves_reset_valid": {"mask": ["drain_waves=drain_valid"], "engine": "dprove"},
    "bank_waves_bit0_valid": {"mask": ["drain_waves=drain_valid"], "engine": "dprove"},
    "bank_waves_reset": {"engine": "dprove"},
    "drain_waves_valid": {"split": ["drain_waves=drain_valid"], "box_mask": ["wdata_in=wen_in"], "engine": "dprove"},
    "drain_count_without_take": {"split": ["drain_waves=drain_valid"], "box_mask": ["wdata_in=wen_in"],
                                 "engine": "dprove"},
    "drain_word_unmasked": {"split": ["drain_waves=drain_valid"], "engine": "dprove"},
}


def settings(name):
    unit_name = MUTANTS[name][0]
    unit = UNITS[unit_name]
    files = unit["files"] or bank_files() + [f"{HERE}/icg_cell.sv"]
    reset_port, reset_level = unit["reset"].split("=")
    values = {
        "top": unit_name,
        "files": " ".join(files),
        "reset_port": reset_port,
        "reset_level": reset_level,
        "reset_cycles": str(unit.get("reset_cycles", RESET_CYCLES)),
        "constants": " ".join(unit["constants"]),
        "boxes": " ".join(unit["boxes"]),
        "description": MUTANTS[name][1],
        "masks": " ".join(MITERS.get(name, {}).get("mask", [])),
        "box_masks": " ".join(MITERS.get(name, {}).get("box_mask", [])),
        "splits": " ".join(MITERS.get(name, {}).get("split", [])),
        "engine": MITERS.get(name, {}).get("engine", "pdr"),
    }
    for key, value in values.items():
        print(f"{key}={shlex.quote(value)}")


def locate(name, path, module):
    unit_name, description, finder = MUTANTS[name]
    netlist = Netlist(path, unit_name)
    print(f"# {name}: {description}")
    for cell, pin, bit, mode, where in finder(netlist):
        print(f"# {cell} ({netlist.cells[cell]['type']}, {netlist.source(cell)}), {where}: pin {pin} bit {bit}, {mode}")
        print(f"mutate -mode {mode} -module {module} -cell {cell} -port {pin} -portbit {bit}")


def main():
    parser = argparse.ArgumentParser(description="units and mutants of the equivalence proofs")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("list")
    show = commands.add_parser("settings", help="shell assignments of the mutant's unit")
    show.add_argument("mutant")
    find = commands.add_parser("locate", help="Yosys commands that apply the mutant")
    find.add_argument("mutant")
    find.add_argument("netlist", help="the unit's flat netlist as Yosys's JSON")
    find.add_argument("--module", help="module that takes the mutation, by default the unit")
    args = parser.parse_args()

    if args.command == "list":
        for name, (unit, description, _) in MUTANTS.items():
            print(f"{name:22} {unit:16} {description}")
        return
    if args.mutant not in MUTANTS:
        fail(f"no mutant {args.mutant}")
    if args.command == "settings":
        settings(args.mutant)
    else:
        locate(args.mutant, args.netlist, args.module or MUTANTS[args.mutant][0])


if __name__ == "__main__":
    main()
