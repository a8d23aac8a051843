#!/usr/bin/env python3
# ============================================================
# formal_model.py  Clock-enable model and register ports for proofs
# ============================================================
import json
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"

# Types that proc and memory_map leave, and their clock-enable forms
ENABLE_FORM = {
    "$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
    "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe", "$dffsre": "$dffsre",
}


def fail(message):
    sys.exit(f"formal_model.py: {message}")


class Module:
    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        used = [b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int)]
        self.next_bit = max(used) + 1

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def gate(self, name, kind, inputs):
        output = self.bit()
        ports = dict(zip("AB", inputs))
        parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        if "B" in ports:
            parameters.update(B_SIGNED=0, B_WIDTH=1)
        self.cells[name] = {
            "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
            "port_directions": {**{p: "input" for p in ports}, "Y": "output"},
            "connections": {**{p: [b] for p, b in ports.items()}, "Y": [output]},
        }
        return output


def ungate(module):
    """Replace each clock gate by the enable of the registers it clocks."""
    gates = {}
    for name, cell in list(module.cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        ports = cell["connections"]
        enable = module.gate(name + "$enable", "$or", [ports["GATE"][0], ports["SCE"][0]])
        gates[ports["GCLK"][0]] = (ports["CLK"][0], enable)
        del module.cells[name]

    for name, cell in list(module.cells.items()):
        ports = cell["connections"]
        users = [p for p, bits in ports.items() if any(b in gates for b in bits)]
        if not users:
            continue
        if cell["type"] not in ENABLE_FORM or users != ["CLK"]:
            fail(f"{cell['type']} {name} takes a gated clock on {users}")
        clock, enable = gates[ports["CLK"][0]]
        if "EN" in ports:
            own = ports["EN"][0]
            if int(str(cell["parameters"].get("EN_POLARITY", 1)), 2) == 0:
                own = module.gate(name + "$enable_not", "$not", [own])
            enable = module.gate(name + "$enable_and", "$and", [own, enable])
        cell["type"] = ENABLE_FORM[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        ports["CLK"] = [clock]
        ports["EN"] = [enable]
    return len(gates)


def expose(module):
    """Add an output port for every register, named after its wire."""
    by_bits = {}
    for name, net in module.module["netnames"].items():
        if not net.get("hide_name", 0):
            by_bits.setdefault(tuple(net["bits"]), []).append(name)
    registers = {}
    for name, cell in module.cells.items():
        if cell["type"] not in ENABLE_FORM.values():
            continue
        bits = cell["connections"]["Q"]
        names = sorted(by_bits.get(tuple(bits), []), key=len)
        # Prefer the register's own name over a shorter alias of its output
        driven = name.removeprefix("$driver$")
        if driven in names:
            names = [driven]
        if not names:
            fail(f"register {name} drives no named wire")
        port = "r_" + re.sub(r"\W", "_", names[0])
        if port in registers or port in module.module["ports"]:
            fail(f"two registers map to port {port}")
        registers[port] = bits
        module.module["ports"][port] = {"direction": "output", "bits": bits}
    return registers


def cut(module, registers, keep):
    """Read the registers not in keep from input ports c_NAME instead."""
    for port, bits in registers.items():
        if port in keep:
            continue
        fresh = [module.bit() for _ in bits]
        for cell in module.cells.values():
            if cell["type"] in ENABLE_FORM.values() and cell["connections"]["Q"] == bits:
                cell["connections"]["Q"] = fresh
        module.module["ports"][port]["bits"] = fresh
        module.module["ports"]["c" + port[1:]] = {"direction": "input", "bits": bits}


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: formal_model.py GOLD_JSON MUTANT_JSON OUT_FOLDER DIFFER")
    gold_source, mutant_source, out = sys.argv[1:4]
    differ = ["r_" + re.sub(r"\W", "_", name) for name in sys.argv[4].split()]
    registers = {}
    modules = {}
    designs = {}
    for side, source in (("gold", gold_source), ("mutant", mutant_source)):
        design = json.load(open(source))
        tops = [n for n, m in design["modules"].items() if not m.get("attributes", {}).get("blackbox")]
        if len(tops) != 1:
            fail(f"{source} holds {len(tops)} modules besides blackboxes, expected one")
        design["modules"] = {tops[0]: design["modules"][tops[0]]}
        module = Module(design["modules"][tops[0]])
        gates = ungate(module)
        registers[side] = expose(module)
        modules[side] = module
        designs[side] = design
        print(f"{side}: {tops[0]}, {gates} clock gates, {len(registers[side])} registers")

    # The mutant may lose or gain a register, so only the common ones are compared.
    common = [p for p in registers["gold"] if p in registers["mutant"]
              and len(registers["gold"][p]) == len(registers["mutant"][p])]
    missing = [p for p in differ if p not in common]
    if missing:
        fail(f"no register for {missing}")

    # The mutant reads the frozen copy's registers wherever the two are
    # asserted equal, so the logic common to both merges. This is sound
    # because the assertions hold in every cycle, from the same start.
    keep = set(differ) | (set(registers["mutant"]) - set(common))
    cut(modules["mutant"], registers["mutant"], keep)
    for side in ("gold", "mutant"):
        json.dump(designs[side], open(f"{out}/{side}.json", "w"))

    for side in ("gold", "mutant"):
        with open(f"{out}/{side}_ports.vh", "w") as f:
            for port in common:
                f.write(f", .{port}({side}_{port})\n")
                if side == "mutant" and port not in keep:
                    f.write(f", .c{port[1:]}(gold_{port})\n")
    with open(f"{out}/registers.vh", "w") as f:
        for port in common:
            width = len(registers["gold"][port])
            f.write(f"logic [{width - 1}:0] gold_{port}, mutant_{port};\n")
    # Registers that the mutant may change are left to the miter's own
    # invariants, also at the start.
    with open(f"{out}/equal.vh", "w") as f:
        for port in common:
            if port not in keep:
                f.write(f"always @* if (!started) assume (gold_{port} == mutant_{port});\n"
                        f"always @* assert (gold_{port} == mutant_{port});\n")
    print(f"{len(common) - len(differ)} registers compared, {len(differ)} left to invariants")


main()
