#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift.py: shift simulation through every scan chain
# ---------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys

PATTERN_BITS = 96
PERIOD_NS = 40

TESTBENCH = """\
// Written by scripts/scan_shift.py for one netlist; not kept.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains  = {chains};
  localparam int Pattern = {pattern};
  localparam int Cycles  = {cycles};
  localparam int Length [Chains] = '{{{lengths}}};

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [Cycles-1:0] stream [Chains];
  int   mismatches [Chains];
  int   first_miss [Chains];
  int   failed = 0;

  cgjd dut (
    .clk_core       (clk),
    .clk_chip       (clk),
    .rst_core_n     (1'b1),
    .rst_chip_n     (1'b1),
    .s_chip_tdata   (48'd0),
    .s_chip_tvalid  (1'b0),
    .s_chip_tready  (),
    .s_chip_tlast   (1'b0),
    .s_resp_tdata   (32'd0),
    .s_resp_tvalid  (1'b0),
    .s_resp_tready  (),
    .s_resp_tlast   (1'b0),
    .m_sym_tdata    (),
    .m_sym_tuser    (),
    .m_sym_tvalid   (),
    .m_sym_tready   (1'b0),
    .m_sym_tlast    (),
    .status_busy    (),
    .status_error   (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Each chain gets its own stream from a 16-bit LFSR
  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int cycle = 0; cycle < Cycles; cycle++) begin
        stream[chain][cycle] = state[0];
        state = {{1'b0, state[15:1]}} ^ (state[0] ? 16'hb400 : 16'h0000);
      end
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end
  end

  // Bit c enters at the clock edge of cycle c and leaves the chain after
  // the edge of cycle c + Length - 1.
  initial begin
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #({half}) clk = 1'b1;
      #({quarter});
      for (int chain = 0; chain < Chains; chain++) begin
        int bit_index;
        bit_index = cycle - Length[chain] + 1;
        if (bit_index >= 0 && bit_index < Pattern) begin
          if (scan_out[chain] !== stream[chain][bit_index]) begin
            if (first_miss[chain] < 0) first_miss[chain] = bit_index;
            mismatches[chain]++;
          end
        end
      end
      #({quarter}) clk = 1'b0;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("SCAN chain %0d pass length %0d", chain, Length[chain]);
      end else begin
        $display("SCAN chain %0d FAIL length %0d, %0d of %0d bits wrong, first at bit %0d",
                 chain, Length[chain], mismatches[chain], Pattern, first_miss[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $error("SCAN FAIL on %0d chains", failed);
    $finish;
  end

endmodule
"""


def read_order(path):
    chains = collections.OrderedDict()
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        chains.setdefault(int(fields[0]), []).append(fields[1])
    return chains


def break_chain(text, flop):
    # Netlist names are escaped identifiers; the database name keeps the
    # backslashes of its brackets, which Verilog does not.
    name = flop.replace("\\[", "[").replace("\\]", "]")
    start = text.find("\\" + name + " ")
    if start < 0:
        start = re.search(r"\b" + re.escape(name) + r"\s*\(", text)
        start = start.start() if start else -1
    if start < 0:
        sys.exit(f"flop {name} not found in the netlist")
    end = text.index(";", start)
    cell = text[start:end]
    cut, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        sys.exit(f"flop {name} has no SCD connection")
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--order", required=True, help="scan order report of the stitching stage")
    parser.add_argument("--work", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--simulate", required=True, help="command, with {files} and {top}")
    parser.add_argument("--break-chain", type=int, help="cut this chain in its middle")
    args = parser.parse_args()

    chains = read_order(args.order)
    if sorted(chains) != list(range(8)):
        sys.exit(f"expected chains 0 to 7 in {args.order}, found {sorted(chains)}")
    lengths = [len(chains[index]) for index in range(8)]

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist).read_text()
    if args.break_chain is not None:
        members = chains[args.break_chain]
        netlist = break_chain(netlist, members[len(members) // 2])
    (work / "netlist.v").write_text(netlist)

    cycles = max(lengths) + PATTERN_BITS
    (work / "scan_shift_tb.sv").write_text(TESTBENCH.format(
        chains=8, pattern=PATTERN_BITS, cycles=cycles, lengths=", ".join(map(str, lengths)),
        half=PERIOD_NS // 2, quarter=PERIOD_NS // 4))
    files = [str(pathlib.Path(model).resolve()) for model in args.model]
    files += [str((work / "netlist.v").resolve()), str((work / "scan_shift_tb.sv").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    command = args.simulate.format(files=shlex.quote(str(work / "files.f")), top="scan_shift_tb")
    with open(work / "simulate.log", "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT)

    results = {}
    verdict = None
    for line in open(work / "simulate.log"):
        found = re.match(r"SCAN chain (\d+) (pass|FAIL)", line)
        if found:
            results[int(found.group(1))] = line.strip()
        if line.startswith("SCAN PASS"):
            verdict = "pass"
    for index in range(8):
        print(results.get(index, f"SCAN chain {index} FAIL: no result in {work / 'simulate.log'}"))
    passed = status == 0 and verdict == "pass" and len(results) == 8 and \
        all(" pass " in results[index] for index in range(8))
    if not passed:
        print(f"scan shift failed (simulator exit {status}), see {work / 'simulate.log'}")
        return 1
    print("scan shift passed on every chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
