#!/usr/bin/env python3
"""Writes a bench that shifts a random stream through every scan chain of a placed netlist."""

import argparse
import re
from pathlib import Path

BENCH = """module scan_flush_tb;
  localparam int Cycles = {cycles};
  localparam int Chains = {chains};

  logic clock = 0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;
  logic [Chains-1:0] sent [Cycles];
  logic [Chains-1:0] seen [Cycles];
  logic [31:0] lfsr = 32'h1;

  {top} dut (
{ports}
  );

  always #500 clock = ~clock;

  // The stream goes in on the falling edge and comes out after one clock a
  // flop, inverted once a flop, since every scan flop feeds its QN onward.
  initial begin
    int broken;
    broken = 0;
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      @(negedge clock);
      lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
      scan_in = lfsr[Chains-1:0] ^ lfsr[Chains+9:10];
      sent[cycle] = scan_in;
      @(posedge clock);
      #1 seen[cycle] = scan_out;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      length = -1;
      for (int lag = 1; lag < Cycles / 2 && length < 0; lag++) begin
        bit same;
        same = 1;
        for (int cycle = lag; cycle < Cycles && same; cycle++) begin
          same = seen[cycle][chain] === (sent[cycle - lag][chain] ^ !lag[0]);
        end
        if (same) begin
          length = lag;
        end
      end
      if (length < 0) begin
        broken++;
        $display("chain %0d: no stream at scan_out", chain);
      end else begin
        $display("chain %0d: %0d flops", chain, length + 1);
      end
    end
    if (broken > 0) begin
      $error("%0d of %0d chains broken", broken, Chains);
    end
    $finish;
  end
endmodule
"""


def ports(netlist, top):
    text = Path(netlist).read_text()
    body = re.search(rf"module {top}\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
    found = []
    for direction, name in re.findall(r"^\s*(input|output)\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        found.append((direction, name))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    named = {"clk_core": "clock", "scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for direction, name in ports(args.netlist, args.top):
        if name in named:
            value = named[name]
        elif name.startswith("rst"):
            value = "1'b1"
        else:
            value = "'0" if direction == "input" else ""
        lines.append(f"    .{name}({value})")
    flops = len(re.findall(r"^\s*SDFH\w+ ", Path(args.netlist).read_text(), re.M))
    Path(args.out).write_text(BENCH.format(cycles=3 * -(-flops // args.chains), chains=args.chains, top=args.top,
                                           ports=",\n".join(lines)))


if __name__ == "__main__":
    main()
