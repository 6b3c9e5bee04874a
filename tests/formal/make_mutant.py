#!/usr/bin/env python3
"""Write one mutant of an RTL module under a new module name.

Usage: make_mutant.py NAME RTL_DIR OUT_FILE

NAME is one of the forms below. Each edit is anchored on exact RTL text and
stops if the text is missing or appears more than once, so a changed RTL file
is never mutated in the wrong place.
"""

import sys

SWEEPER_HOLD_REMOVED = ["      sweep_index <= 8'd0;\n", "      sweep_index <= sweep_index + 8'd1;\n"]

# Sign-off draw mutant 97: bit 1 of the sweep_index register's output is
# inverted for every reader, the hold path of the register included.
SWEEPER_INVERTED_OUTPUT = """  // MUTATED INDEX REGISTER
  logic [7:0] sweep_index_stored;

  assign sweep_index = sweep_index_stored ^ 8'd2;

  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      sweep_index_stored <= 8'd0;
    end else if (tick) begin
      sweep_index_stored <= sweep_index;
    end else if (complete) begin
      sweep_index_stored <= sweep_index + 8'd1;
    end else begin
      sweep_index_stored <= sweep_index;
    end
  end

"""

# Control for the sweeper proof: the same bit inverted with a hold that keeps
# the stored value, so every visit goes to the wrong index.
SWEEPER_INVERTED_VISIT = """  // MUTATED INDEX REGISTER
  logic [7:0] sweep_index_stored;

  assign sweep_index = sweep_index_stored ^ 8'd2;

  always_ff @(posedge clk) begin
    if (core_reset | clearing) begin
      sweep_index_stored <= 8'd0;
    end else if (!tick && complete) begin
      sweep_index_stored <= sweep_index + 8'd1;
    end
  end

"""

ENGINE_ANCHOR = "        default: begin\n        end\n      endcase\n    end\n  end\n\nendmodule\n"


def engine_moves_bit(bit):
    # Sign-off draw mutant 108 for bit 3: the bit of the next moves value is 0
    # in every enabled cycle outside a reset and a close of the carried or
    # returning flow.
    return ("        default: begin\n        end\n      endcase\n    end\n"
            "    if (!(core_reset | clearing) && !(carry_close | return_close)) begin\n"
            "      moves[%d] <= 1'b0;\n"
            "    end\n  end\n\nendmodule\n" % bit)


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit("make_mutant: %d matches of the anchor in %s" % (count, where))
    return text.replace(old, new)


def main():
    name, rtl_dir, out_file = sys.argv[1], sys.argv[2], sys.argv[3]

    if name in ("sweeper_97", "sweeper_visit"):
        source = rtl_dir + "/fpe_sweeper.sv"
        text = open(source).read()
        for line in SWEEPER_HOLD_REMOVED:
            text = replace_once(text, line, "", source)
        block = SWEEPER_INVERTED_OUTPUT if name == "sweeper_97" else SWEEPER_INVERTED_VISIT
        text = replace_once(text, "  // STEP CONTROL\n", block + "  // STEP CONTROL\n", source)
        text = replace_once(text, "module fpe_sweeper\n", "module fpe_sweeper_mutant\n", source)
    elif name in ("engine_108", "engine_moves2"):
        source = rtl_dir + "/fpe_insert_engine.sv"
        text = open(source).read()
        text = replace_once(text, ENGINE_ANCHOR, engine_moves_bit(3 if name == "engine_108" else 2), source)
        text = replace_once(text, "module fpe_insert_engine\n", "module fpe_insert_engine_mutant\n", source)
    elif name == "queue_18":
        # Sign-off draw mutant 18: the queue macro's enable ignores scan_en.
        # The module keeps its name, for a whole copy of the RTL.
        source = rtl_dir + "/fpe_sram_queue.sv"
        text = open(source).read()
        text = replace_once(text, "chip_enable & ~test_mode;", "chip_enable & 1'b1;", source)
    else:
        sys.exit("make_mutant: unknown mutant %s" % name)

    with open(out_file, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
