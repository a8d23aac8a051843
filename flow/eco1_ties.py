#!/usr/bin/env python3
# ============================================================
# eco1_ties.py  ECO 1 tie points and patch logic
# ============================================================
"""Find the nets of the routed 1.0 netlist that ECO 1 ties into, and write
the patch logic between them and the new or changed registers.

The patch reads each lane's saturation select from the last cell of its DAC
words, the read-back multiplexer's output at each read-data register, and
registers that keep their names. It writes ties.json and the patch module."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFERS = re.compile(r"sg13g2_buf_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLK_CHAINS = 15


def fail(message):
    print(f"eco1_ties: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------
# Netlist and cell functions
# ------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        cell = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
        pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for match in cell.finditer(text):
            master, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {p: n.strip().lstrip("\\").strip() for p, n in pin.findall(body)}
            self.cells[name] = (master, pins)
            for p, net in pins.items():
                if p in OUTPUT_PINS:
                    self.driver[net] = (name, p)
                else:
                    self.loads[net].append((name, p))
        if not self.cells:
            fail(f"no cells read from {path}")

    def register(self, name):
        found = [cell for cell in self.cells if cell.startswith(name + "$_")]
        found = [cell for cell in found if re.fullmatch(re.escape(name) + r"\$_[A-Z0-9_]+_", cell)]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} cells match")
        return found[0]

    def pin_net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if not net:
            fail(f"{cell} has no net on {pin}")
        return net

    def through_buffers(self, net, inverters=False):
        while net in self.driver:
            cell, _ = self.driver[net]
            master, pins = self.cells[cell]
            if not (BUFFERS.match(master) or inverters and INVERTERS.match(master)):
                break
            net = pins["A"]
        return net


def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
        if match and cell:
            functions[(cell, pin)] = match.group(1)
    return functions


def verilog_expression(function, values):
    """A Liberty function as a Verilog expression, with each input pin
    replaced by values[pin]."""
    expression = function.replace("!", "~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z]\w*)\b", lambda m: f"({values[m.group(1)]})", expression)


# ------------------------------------------------------------
# Saturation selects
# ------------------------------------------------------------

def saturation_select(netlist, functions, lane, bus, ports):
    """The saturation of one DAC word as a function of the select nets of
    its bit 0 cell: saturated exactly when that cell's output does not
    depend on its data input."""
    cells = []
    for bit in range(11):
        flop = netlist.register(f"u_lane[{lane}].u_unit.{bus}[{bit}]")
        # Inverters on the way change no dependence on the data input.
        net = netlist.through_buffers(netlist.pin_net(flop, "D"), inverters=True)
        if net not in netlist.driver:
            fail(f"{flop}: D has no driving cell")
        cells.append(netlist.driver[net])
    inputs = []
    for cell, output in cells:
        master, pins = netlist.cells[cell]
        inputs.append({p: n for p, n in pins.items() if p != output})
    others = set()
    for bit_inputs in inputs[1:]:
        others.update(bit_inputs.values())
    cell, output = cells[0]
    master = netlist.cells[cell][0]
    data = [p for p, n in inputs[0].items() if n not in others]
    selects = sorted(p for p in inputs[0] if p not in data)
    if len(data) != 1 or not selects:
        fail(f"lane {lane} {bus}[0] ({master} {cell}): data pins {data}, select pins {selects}")
    function = functions.get((master, output))
    if not function:
        fail(f"no Liberty function for {master}/{output}")
    values = {}
    for p in selects:
        values[p] = f"{ports}[{len(values)}]"
    with_zero = verilog_expression(function, dict(values, **{data[0]: "1'b0"}))
    with_one = verilog_expression(function, dict(values, **{data[0]: "1'b1"}))
    return {
        "cell": cell,
        "master": master,
        "function": function,
        "data_pin": data[0],
        "select_pins": selects,
        "select_nets": [inputs[0][p] for p in selects],
        "expression": f"(({with_zero}) ~^ ({with_one}))",
    }


# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

def scan_chains(netlist):
    """Each chain as its flops in order, with the net on each flop's SCD."""
    chains = []
    for chain in range(CLK_CHAINS + 1):
        net = f"scan_in[{chain}]"
        flops = []
        while True:
            # The next SCD on this net or behind buffers and delay cells
            # (repair buffers, inverter pairs and hold cells), or the scan-out
            # port.
            found = []
            frontier = [net]
            seen = set()
            while frontier:
                here = frontier.pop()
                if here in seen:
                    continue
                seen.add(here)
                if here == f"scan_out[{chain}]":
                    found.append((None, here))
                    continue
                for cell, p in netlist.loads.get(here, []):
                    master = netlist.cells[cell][0]
                    if p == "SCD":
                        found.append((cell, here))
                    elif p == "A" and (BUFFERS.match(master) or INVERTERS.match(master)
                                       or master.startswith("sg13g2_dlygate")):
                        frontier.append(netlist.cells[cell][1].get("X") or netlist.cells[cell][1]["Y"])
            if len(found) != 1:
                fail(f"chain {chain}: {len(found)} scan successors of net {net} after {len(flops)} flops")
            flop, scd_net = found[0]
            if flop is None:
                break
            flops.append({"flop": flop, "scd_net": scd_net})
            net = netlist.pin_net(flop, "Q")
        chains.append(flops)
    return chains


# ------------------------------------------------------------
# Patch module
# ------------------------------------------------------------

PATCH = """\
// Generated by flow/eco1_ties.py from the routed 1.0 netlist; do not edit.
module dpd_eco1_patch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [7:0]  lane_clk,
{select_ports}
  input  logic        modem_busy_register,
  input  logic [15:0] access_address,
  input  logic        access_waiting,
  input  logic        waiting_for_store,
  input  logic        capture_read_valid,
  input  logic        store_read_valid,
  input  logic [23:0] read_data_old,
  output logic [23:0] read_data_new
);

  logic [7:0]  saturated_i;
  logic [7:0]  saturated_q;
  logic [7:0]  lane_clipped;
  logic [23:0] clip_count;
  logic        modem_busy;

  assign modem_busy = {busy_polarity}modem_busy_register;

  // Saturation of each lane's DAC word, from its select nets
{lanes}
  // Lane flags, each on its lane's DAC clock
  for (genvar lane = 0; lane < 8; lane++) begin : u_lane
    if (1) begin : u_unit
      logic clipped;

      always_ff @(posedge lane_clk[lane] or negedge rst_n) begin
        if (!rst_n) begin
          clipped <= 1'b0;
        end else begin
          clipped <= saturated_i[lane] | saturated_q[lane];
        end
      end
    end
    assign lane_clipped[lane] = u_unit.clipped;
  end

  dpd_clip_counter u_clip_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clipped     (lane_clipped),
    .modem_busy  (modem_busy),
    .clip_count  (clip_count)
  );

  // Read-back: CLIP_COUNT at 0x0036, ID revision 0x02 at 0x0000
  logic memory_returned;
  logic select_clip_count;
  logic select_id;

  assign memory_returned   = access_waiting & (waiting_for_store ? store_read_valid : capture_read_valid);
  assign select_clip_count = access_address == 16'h0036 && !memory_returned;
  assign select_id         = access_address == 16'h0000 && !memory_returned;

  always_comb begin
    read_data_new    = read_data_old | ({{24{{select_clip_count}}}} & clip_count);
    read_data_new[0] = read_data_new[0] & ~select_id;
    read_data_new[1] = read_data_new[1] | select_id;
  end

endmodule
"""

LANE = """\
  assign saturated_i[{lane}] = {expression_i};
  assign saturated_q[{lane}] = {expression_q};
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed 1.0 netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty with cell functions")
    parser.add_argument("--out", required=True, help="folder for ties.json and the patch module with its SDC")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    functions = liberty_functions(args.liberty)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    ties = {"lanes": [], "registers": {}, "read_data": [], "lane_clock": [], "chains": []}

    # Lane selects and DAC clocks
    select_ports = []
    lanes = []
    for lane in range(8):
        entry = {}
        for bus, port in (("dac_i", f"select_i{lane}"), ("dac_q", f"select_q{lane}")):
            entry[bus] = saturation_select(netlist, functions, lane, bus, port)
            width = len(entry[bus]["select_nets"])
            select_ports.append(f"  input  logic [{width - 1}:0]  {port},")
        ties["lanes"].append(entry)
        lanes.append(LANE.format(lane=lane,
                                 expression_i=entry["dac_i"]["expression"],
                                 expression_q=entry["dac_q"]["expression"]))
        clocks = sorted({netlist.pin_net(netlist.register(f"u_lane[{lane}].u_unit.{bus}[{bit}]"), "CLK")
                         for bus in ("dac_i", "dac_q") for bit in range(12)})
        ties["lane_clock"].append(clocks)

    # Registers read by name
    names = {f"access_address[{bit}]": f"u_ring_node.access_address[{bit}]" for bit in range(16)}
    names.update({
        "modem_busy_register": "u_chip_mapper.modem_busy",
        "access_waiting": "u_regs.access_waiting",
        "waiting_for_store": "u_regs.waiting_for_store",
        "capture_read_valid": "u_capture.read_valid",
        "store_read_valid": "u_coef_store.read_valid",
    })
    # The kit's flops reset only to 0, so a register that resets to 1
    # (a cell name ending in 1_) holds its complement.
    for port, register in names.items():
        cell = netlist.register(register)
        inverted = bool(re.search(r"1_$", cell)) and "SET_B" not in netlist.cells[cell][1]
        ties["registers"][port] = {"register": cell, "net": netlist.pin_net(cell, "Q"), "inverted": inverted}

    # Read-data registers: the multiplexer's output on D
    for bit in range(24):
        cell = netlist.register(f"u_regs.access_read_data[{bit}]")
        ties["read_data"].append({"register": cell, "net": netlist.pin_net(cell, "D")})

    # Scan chains, for the stitch
    ties["chains"] = scan_chains(netlist)

    (out / "ties.json").write_text(json.dumps(ties, indent=1))
    for port, entry in ties["registers"].items():
        if entry["inverted"] and port != "modem_busy_register":
            fail(f"{entry['register']} holds its complement, which the patch module does not expect")
    (out / "dpd_eco1_patch.sv").write_text(
        PATCH.format(select_ports="\n".join(select_ports), lanes="\n".join(lanes),
                     busy_polarity="~" if ties["registers"]["modem_busy_register"]["inverted"] else ""))
    # The patch is built for half the period: the flags leave the lanes
    # behind their deep gated clocks and cross up to a millimetre.
    (out / "dpd_eco1_patch.sdc").write_text(
        "# Generated by flow/eco1_ties.py; do not edit.\n"
        "create_clock -name clk -period 4.0 [get_ports clk]\n"
        "create_clock -name lane_clk -period 4.0 [get_ports {lane_clk[*]}]\n")
    for lane, entry in enumerate(ties["lanes"]):
        for bus in ("dac_i", "dac_q"):
            e = entry[bus]
            print(f"lane {lane} {bus}: {e['master']} {e['function']} data {e['data_pin']} "
                  f"selects {' '.join(e['select_nets'])}")
    print(f"chains: {' '.join(str(len(c)) for c in ties['chains'])}")


if __name__ == "__main__":
    main()
