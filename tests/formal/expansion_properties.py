#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

from pdr_proof import prove

# PROPERTIES
# Each case is inserted into a copy of the expansion before its endmodule and
# holds in every cycle after the first reset, from any power-up state. The
# any_cycle cases drop the condition on which the proof rests, so they must fail.
BLOCK_FREE_DIFFERS = "set_claimed[read_set] && antenna_end && mac_set != read_set"
BLOCK_FREE_READ = "(!read_active && held_valid && inv_ready && wb_free) || (read_active && read_word == 2'd0)"

SHADOW = """
  logic [6:0] shadow_address;
  logic       shadow_set;
  logic [1:0] shadow_pipe_word;
  logic       shadow_pipe_set;
  logic [1:0] shadow_land_word;
  logic       shadow_land_set;

  always_ff @(posedge clk) begin
    shadow_address <= {read_antenna, read_word};
    shadow_set <= read_set;
    shadow_pipe_word <= shadow_address[1:0];
    shadow_pipe_set <= shadow_set;
    shadow_land_word <= shadow_pipe_word;
    shadow_land_set <= shadow_pipe_set;
  end
"""

READ_ADDRESS = """
  always_comb begin
    if (reset_seen) begin
      assert (!exp_rd_en || (shadow_address == exp_rd_addr && shadow_set == read_out_set));
      assert (!land_valid || (shadow_land_word == land_word && shadow_land_set == land_set));
    end
  end
"""

READ_ADDRESS_ANY_CYCLE = """
  always_comb begin
    if (reset_seen) begin
      assert (shadow_address == exp_rd_addr);
    end
  end
"""

CASES = {
    "block_free": ("PASS", "96", f"""
  always_comb begin
    if (reset_seen) begin
      assert (!({BLOCK_FREE_DIFFERS} && ({BLOCK_FREE_READ})));
    end
  end
"""),
    "block_free_any_cycle": ("FAIL", "96", f"""
  always_comb begin
    if (reset_seen) begin
      assert (!({BLOCK_FREE_DIFFERS}));
    end
  end
"""),
    "read_address": ("PASS", "105", SHADOW + READ_ADDRESS),
    "read_address_any_cycle": ("FAIL", "105", SHADOW + READ_ADDRESS_ANY_CYCLE),
}

RESET_SEEN = """
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
"""

SOURCES = ["rtl/zfw_clock_gate.sv", "models/ICGx1_ASAP7_75t_L.sv", "rtl/zfw_expansion_lane.sv",
           "rtl/zfw_expansion_round.sv"]


def checked_copy(text, target):
    source = pathlib.Path("rtl/zfw_expansion.sv").read_text()
    if source.count("module zfw_expansion #") != 1 or source.count("endmodule") != 1:
        sys.exit("rtl/zfw_expansion.sv: module header or endmodule not found once")
    source = source.replace("module zfw_expansion #", "module zfw_expansion_checked #")
    end = source.rindex("endmodule")
    target.write_text(source[:end] + RESET_SEEN + text + "\n" + source[end:])


def run_case(name, expected, text, root, seconds):
    work = root / name
    work.mkdir(parents=True, exist_ok=True)
    checked_copy(text, work / "zfw_expansion_checked.sv")

    # MODEL
    # Clock gates feed only the datapath, which no property reads; a latch
    # left in the model would mean that a gated register reached a property.
    files = " ".join(["tests/formal/expansion_top.sv"] + SOURCES + [str(work / "zfw_expansion_checked.sv")])
    script = (f"read_slang --top expansion_top {files}; hierarchy -top expansion_top; proc; flatten; memory; "
              f"opt_clean; select -assert-none t:$dlatch; select -assert-min 1 t:$check; "
              f"write_rtlil {work / 'model.il'}")
    with open(work / "model.log", "w") as log:
        if subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return False, f"model not built, see {work / 'model.log'}"

    return prove(work, "expansion_top", expected, seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    passed = failed = 0
    for name in args.cases:
        expected, mutant, text = CASES[name]
        good, verdict = run_case(name, expected, text, pathlib.Path(args.out), args.seconds)
        print(f"{'PASS' if good else 'FAIL'} {name} (mutant {mutant}): {verdict}", flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
