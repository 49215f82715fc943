#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys
import time

from pdr_proof import prove

# PROPERTIES
# Mutant 19 of the sign-off's draw holds the enable of the factor's group-scale
# clock gate at 1, so layer_shift, layer_gain and inv_seq load from the
# normalizer in every cycle. scale_read proves that registers loading in every
# cycle hold the same values as the real ones in every cycle in which these are
# read, under three conditions on the factor's inputs. load_hold proves the
# first two from the Gram unit and the normalizer with copy free, and
# copy_ready the third from the expansion, under the rule ready_fall of the
# factor, which holds with every input free. Every assumption is thus proved by
# another case, without a loop, so the cases together hold in the engine.
# Each case holds in every cycle after the first reset, from any power-up state.
# The cases with a suffix drop one condition of the case they extend and must
# fail.
RESET_SEEN = """
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end
"""


# From a group's last load beat until the register file is free, the scales
# hold. A load stream starts only while the register file is free. A reset
# clears holding, so that the case without the release fails only on a real
# second group, about 2,300 cycles in, rather than on its power-up value.
def load_rules(check, held=True, interlocked=True, released=True):
    until_free = " && !load_ready" if released else ""
    free = " || load_ready" if released else ""
    rules = ""
    if held:
        rules += (f"      {check} (!holding{free} || (ld_shift == previous_shift && ld_gain == previous_gain"
                  f" && ld_seq == previous_seq));\n")
    if interlocked:
        rules += f"      {check} (!ld_valid || streaming || load_ready);\n"
    return f"""
  logic         holding;
  logic         streaming;
  logic [39:0]  previous_shift;
  logic [135:0] previous_gain;
  logic [6:0]   previous_seq;

  always_ff @(posedge clk) begin
    holding <= rst_n && ((ld_valid && ld_last) || (holding{until_free}));
    streaming <= ld_valid && !ld_last;
    previous_shift <= ld_shift;
    previous_gain <= ld_gain;
    previous_seq <= ld_seq;
  end

  always_comb begin
    if (reset_seen) begin
{rules}    end
  end
"""


def ready_fall(check, after_reset=True):
    reset = " || reset_before" if after_reset else ""
    return f"""
  logic ready_before;
  logic copy_before;
  logic reset_before;

  always_ff @(posedge clk) begin
    ready_before <= inv_ready;
    copy_before <= copy;
    reset_before <= !rst_n;
  end

  always_comb begin
    if (reset_seen) begin
      {check} (inv_ready || !ready_before || copy_before{reset});
    end
  end
"""


COPY_READY = """
  always_comb begin
    if (reset_seen) begin
      assume (!copy || inv_ready);
    end
  end
"""

# SCALE READS
# The multiply reads a layer's gain at its start, the bound stage a layer's
# shift with zeros_valid, and the copy inv_q, inv_u and inv_seq.
EVERY_CYCLE = """
  logic [39:0]  every_shift;
  logic [135:0] every_gain;
  logic [6:0]   every_seq;
  logic         scales_equal;

  always_ff @(posedge clk) begin
    every_shift <= ld_shift;
    every_gain <= ld_gain;
    every_seq <= ld_seq;
  end

  always_comb begin
    scales_equal = every_seq == inv_seq;
    for (int layer = 0; layer < 8; layer++) begin
      scales_equal &= every_shift[5*layer +: 5] == layer_shift[layer];
      scales_equal &= every_gain[17*layer +: 17] == layer_gain[layer];
    end
  end
"""

READS = """
  always_comb begin
    if (reset_seen) begin
      assert (!holding || load_ready || scales_equal);
      for (int layer = 0; layer < 8; layer++) begin
        assert (!(multiply_start && next_layer[2:0] == 3'(layer)) || every_gain[17*layer +: 17] == layer_gain[layer]);
        assert (!(zeros_valid && zeros_layer == 3'(layer)) || every_shift[5*layer +: 5] == layer_shift[layer]);
        assert (!(inv_ready || copy) || every_shift[5*layer +: 5] == layer_shift[layer]);
      end
      assert (!(inv_ready || copy) || every_seq == inv_seq);
    end
  end
"""

READS_ANY_CYCLE = """
  always_comb begin
    if (reset_seen) begin
      assert (scales_equal);
    end
  end
"""

SCALE_READ = load_rules("assume") + COPY_READY + EVERY_CYCLE + READS

# COPY
# A copy that waits in copy_pending lands at the end of the group in the store,
# when the next group has read at most two antennas, so no take meets a copy.
# The invariants of the read and MAC sequencers below carry the proof.
SEQUENCERS = """
  logic claimed_mac;
  logic claimed_other;
  logic block_open;
  logic mac_idle;

  assign claimed_mac = set_claimed[mac_set];
  assign claimed_other = set_claimed[!mac_set];
  assign block_open = read_word != 2'd0;
  assign mac_idle = !mac_issue && mac_index == 3'd0 && mac_round == 3'd0;

  always_comb begin
    if (reset_seen) begin
      // Read and MAC positions
      assert (mac_round <= LAST_ROUND);
      assert (read_active || (!block_open && read_antenna == 5'd0));
      assert (!(mac_index != 3'd0 || mac_round != 3'd0) || (mac_issue && set_ready[mac_set]));
      assert (!mac_issue || set_ready[mac_set]);
      for (int s = 0; s < 2; s++) begin
        assert (!set_ready[s] || set_claimed[s]);
        assert ((set_claimed[s] && !set_ready[s]) == (block_open && read_set == 1'(s)));
      end

      // First word of a block in flight
      assert (!(exp_rd_en && exp_rd_addr[1:0] == 2'd0) || (read_word == 2'd1 && read_out_set == read_set));
      assert (!(pipe_valid && pipe_word == 2'd0) || (read_word == 2'd2 && pipe_set == read_set));
      assert (!(land_valid && land_word == 2'd0) || (read_word == 2'd3 && land_set == read_set));

      // Reads at most two antennas ahead
      assert (!claimed_other || claimed_mac);
      assert (claimed_mac || (!block_open && read_set == mac_set && read_antenna == mac_antenna));
      assert (!(claimed_mac && !claimed_other)
              || (block_open && read_set == mac_set && read_antenna == mac_antenna)
              || (!block_open && read_set != mac_set && read_antenna == mac_antenna + 5'd1));
      assert (!(claimed_mac && claimed_other)
              || (block_open && read_set != mac_set && read_antenna == mac_antenna + 5'd1)
              || (!block_open && read_set == mac_set && read_antenna == mac_antenna + 5'd2));

      // Groups in the store and in the reads
      assert (!copy_pending || (store_busy && read_active && mac_antenna >= 5'd30 && read_antenna <= 5'd1));
      assert (!(store_busy && !read_active) || mac_antenna >= 5'd30);
      assert (!(store_busy && read_active && !copy_pending && !copy) || read_antenna >= mac_antenna);
      assert (store_busy || (mac_idle && mac_antenna == 5'd0 && set_ready == 2'b00));
      assert (store_busy || read_active || set_claimed == 2'b00);
      assert (store_busy || !read_active || (copy && read_word == 2'd1 && read_antenna == 5'd0));
      assert (!(copy && store_busy) || (group_end && read_active && read_antenna <= 5'd1));
      assert (!(copy && !store_busy) || (read_active && read_word == 2'd1 && read_antenna == 5'd0));
    end
  end
"""

COPY_TARGET = """
  always_comb begin
    if (reset_seen) begin
      assert (!copy || inv_ready);
      assert (!copy_pending || inv_ready);
    end
  end
"""

CASES = {
    "scale_read": ("PASS", "factor", SCALE_READ),
    "scale_read_any_cycle": ("FAIL", "factor", load_rules("assume") + COPY_READY + EVERY_CYCLE + READS_ANY_CYCLE),
    "scale_read_unheld": ("FAIL", "factor", load_rules("assume", held=False) + COPY_READY + EVERY_CYCLE + READS),
    "scale_read_free_load": ("FAIL", "factor",
                             load_rules("assume", interlocked=False) + COPY_READY + EVERY_CYCLE + READS),
    "scale_read_free_copy": ("FAIL", "factor", load_rules("assume") + EVERY_CYCLE + READS),
    "ready_fall": ("PASS", "factor", ready_fall("assert")),
    "ready_fall_any_cycle": ("FAIL", "factor", ready_fall("assert", after_reset=False)),
    "load_hold": ("PASS", "feed", load_rules("assert")),
    "load_hold_past_free": ("FAIL", "feed", load_rules("assert", released=False)),
    "copy_ready": ("PASS", "expansion", ready_fall("assume") + SEQUENCERS + COPY_TARGET),
    "copy_ready_free": ("FAIL", "expansion", SEQUENCERS + COPY_TARGET),
}

# MODELS
# The factor cases free the sequencer's position and term and the scoreboard in
# every cycle. That only adds behaviours, so a pass holds for the real unit.
# Without it scale_read had no verdict after 15 minutes.
GATE = ["rtl/zfw_clock_gate.sv", "models/ICGx1_ASAP7_75t_L.sv"]
FACTOR = GATE + ["rtl/zfw_factor_sequencer.sv", "rtl/zfw_factor_cell.sv", "rtl/zfw_rsqrt.sv"]
FACTOR_CUT = "w:u_factor.pending w:u_factor.u_sequencer.position w:u_factor.u_sequencer.offered"

UNITS = {
    "factor": ("scale_factor_top", "zfw_factor", FACTOR, FACTOR_CUT),
    "feed": ("scale_feed_top", "zfw_factor", FACTOR + ["rtl/zfw_gram.sv", "rtl/zfw_normalize.sv"], ""),
    "expansion": ("expansion_top", "zfw_expansion", GATE + ["rtl/zfw_expansion_lane.sv", "rtl/zfw_expansion_round.sv"],
                  ""),
}


def checked_copy(module, text, target):
    source = pathlib.Path(f"rtl/{module}.sv").read_text()
    header = f"module {module} "
    if source.count(header) != 1 or source.count("endmodule") != 1:
        sys.exit(f"rtl/{module}.sv: module header or endmodule not found once")
    source = source.replace(header, f"module {module}_checked ")
    end = source.rindex("endmodule")
    target.write_text(source[:end] + RESET_SEEN + text + "\n" + source[end:])


def run_case(name, expected, unit, text, root, seconds):
    top, module, sources, cut = UNITS[unit]
    work = root / name
    work.mkdir(parents=True, exist_ok=True)
    checked = work / f"{module}_checked.sv"
    checked_copy(module, text, checked)

    # Every clock gate must turn into an enable on clk, and undefined values
    # become free inputs.
    files = " ".join([f"tests/formal/{top}.sv"] + sources + [str(checked)])
    script = (f"read_slang --top {top} {files}; hierarchy -top {top}; proc; flatten; memory; opt_clean; "
              f"formalff -declockgate; {f'cutpoint {cut}; ' if cut else ''}setundef -anyseq; opt_clean; "
              f"select -assert-none t:$dlatch; select -assert-none t:$*dff* w:clk %co1:+[CLK] %d; "
              f"select -assert-min 1 t:$check; write_rtlil {work / 'model.il'}")
    with open(work / "model.log", "w") as log:
        if subprocess.run(["yosys", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return False, f"model not built, see {work / 'model.log'}"

    return prove(work, top, expected, seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--seconds", type=int, default=1200)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    passed = failed = 0
    for name in args.cases:
        expected, unit, text = CASES[name]
        start = time.monotonic()
        good, verdict = run_case(name, expected, unit, text, pathlib.Path(args.out), args.seconds)
        print(f"{'PASS' if good else 'FAIL'} {name} (mutant 19): {verdict} in {time.monotonic() - start:.0f} s",
              flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
