# ==============================================================================
# mutant_proofs.py : formal proofs for surviving mutants
# ==============================================================================
# python3 scripts/mutant_proofs.py WORK [CHECK...]   (from the project's root)

import os
import re
import subprocess
import sys

work = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "build/unmix/mutant_proofs")
SOURCE = "rtl/unmix_sequencer.v"
ROOT_SOURCE = "rtl/unmix_rsqrt.v"
REGISTER_SOURCE = "rtl/unmix_regs.v"
BANK_SOURCE = "rtl/unmix_vector_bank.v"
PROJECTION_SOURCE = "rtl/unmix_projection.v"
TIME_LIMIT = 600
LONG_TIME_LIMIT = 1500

# ------------------------------------------------------------------------------
# Reset until the first clk edge
# ------------------------------------------------------------------------------
# Registers without reset start free. The synchronized core reset is low
# until the first clk edge and free after it.
RESET = """
    reg formal_started = 1'b0;

    always @(posedge clk)
        formal_started <= 1'b1;

    always @(*)
        if (!formal_started)
            assume (!rst_n);
"""

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# The cell's functional model gives the gated clocks, so checks that compare
# registers on clk and on a gated clock run with multiclock on.
GATES = """
    wire formal_clk_vectors;
    wire formal_clk_lanes;

    unmix_clock_gate formal_gate_vectors (
        .clk         (clk),
        .enable      (vectors_enable),
        .test_enable (1'b0),
        .gclk        (formal_clk_vectors)
    );

    unmix_clock_gate formal_gate_lanes (
        .clk         (clk),
        .enable      (lanes_enable),
        .test_enable (1'b0),
        .gclk        (formal_clk_lanes)
    );
"""
GATE_FILES = ["rtl/unmix_clock_gate.v", "tb/models/sky130_fd_sc_hd__sdlclkp_4.v"]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# A check of a register puts the mutated one beside the original in a copy
# of the sequencer, so that one design holds both and the prover needs no
# second copy of the state. Every other input of the sequencer is free.
def rhs_block(text):
    start = text.index("    always @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            rhs_index <= 6'd0;")
    end = text.index("    end\n", text.index("rhs_index <= entering;"))
    end = text.index("    end\n", end + 1) + len("    end\n")
    return text[start:end].replace("rhs_index", "mutant_rhs_index")


def rhs_index(text):
    """Mutant 91: first2 stuck at 1 where the z row's dot product loads rhs_index."""
    block = rhs_block(text)
    mutated = block.replace("kind2 == KIND_ZDOT && first2", "kind2 == KIND_ZDOT")
    if mutated == block:
        raise ValueError("the z row's load of rhs_index is not in %s" % SOURCE)
    return """
    reg [5:0] mutant_rhs_index;
%s
    always @(*)
        assert (mutant_rhs_index == rhs_index);
""" % mutated


def rhs_index_wrong(text):
    """Control that must fail: bit 0 of the gradient's rhs_index inverted."""
    block = rhs_block(text)
    mutated = block.replace("mutant_rhs_index <= column2;", "mutant_rhs_index <= {column2[5:1], ~column2[0]};")
    return """
    reg [5:0] mutant_rhs_index;
%s
    always @(*)
        assert (mutant_rhs_index == rhs_index);
""" % mutated


def work_write(text):
    """Mutant 101: work_write without its reset, as the vector banks sample it."""
    loads = [match for match in re.finditer(r"^\s*work_write\s*<= (.*);$", text, re.M)
             if not re.fullmatch(r"1'b[01]", match.group(1))]
    if len(loads) != 1:
        raise ValueError("no single load of work_write in %s" % SOURCE)
    return GATES + """
    reg mutant_work_write;

    always @(posedge clk)
        mutant_work_write <= %s;

    reg formal_differ = 1'b0;

    always @(posedge formal_clk_vectors)
        formal_differ <= mutant_work_write != work_write;

    always @(*)
        assert (!formal_differ);
""" % loads[0].group(1)


def vectors_gate(text):
    """Mutant 18: no vector register is written at a clk edge that the gate stops."""
    return GATES + """
    reg       formal_rsqrt_request;
    reg [7:0] formal_rsqrt_valid;

    // Root valid as a superset of the reduction's and the root's pipelines
    always @(posedge formal_clk_lanes or negedge rst_n) begin
        if (!rst_n) begin
            formal_rsqrt_request <= 1'b0;
            formal_rsqrt_valid   <= 8'd0;
        end else begin
            formal_rsqrt_request <= stream || root_sum || diagonal_check;
            formal_rsqrt_valid   <= {formal_rsqrt_valid[6:0], formal_rsqrt_request};
        end
    end

    wire formal_strobe = |lane_write_enable || work_write || |z_write || x_copy || x_move || x_clear
                      || (formal_rsqrt_valid[7] && !search);

    // Each toggles on a strobed edge of its clock, so the two part on a
    // strobed clk edge that the gate stops.
    reg formal_open_writes  = 1'b0;
    reg formal_gated_writes = 1'b0;

    always @(posedge clk)
        if (formal_strobe)
            formal_open_writes <= !formal_open_writes;

    always @(posedge formal_clk_vectors)
        if (formal_strobe)
            formal_gated_writes <= !formal_gated_writes;

    always @(*)
        assert (formal_open_writes == formal_gated_writes);
"""


# ------------------------------------------------------------------------------
# Factor reads
# ------------------------------------------------------------------------------
# The read enables as the factor store decodes them, and the macros that the
# last edge read. A macro's output changes only after a read of it.
MACRO_GENVAR = """
    genvar formal_macro;
"""

FACTOR_READS = """
    reg  [3:0] formal_read_last;
    wire [3:0] formal_read;
    wire [3:0] formal_taken;

    generate
        for (formal_macro = 0; formal_macro < 4; formal_macro = formal_macro + 1) begin : formal_reads
            wire [1:0] offset = formal_macro - factor_read_column[1:0];

            assign formal_read[formal_macro] = factor_read && ({1'b0, offset} < factor_read_count);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            formal_read_last <= 4'd0;
        else
            formal_read_last <= %s;
    end
"""

# A pivot without a next frame, at the stage of the operand selects
IDLE_PIVOT = """
    wire formal_idle_pivot = pipe_kind[4 +: 4] == KIND_PIVOT && !pipe_next[1];
"""


def factor_reads_text(read_last):
    return MACRO_GENVAR + FACTOR_READS % read_last + IDLE_PIVOT + """
    // Takers of each macro's data at the next edge. An operand times a zero
    // operand adds nothing, a feedback lane ignores both operands, and the
    // products of a pivot without a next frame are read by nothing.
    generate
        for (formal_macro = 0; formal_macro < 4; formal_macro = formal_macro + 1) begin : formal_takers
            localparam [1:0] MACRO    = formal_macro;
            localparam       PARTNER  = formal_macro ^ 2;
            localparam       FEEDBACK = formal_macro < 2;

            wire own_ignored     = (FEEDBACK && lane_feedback_next[formal_macro % 2]) || formal_idle_pivot;
            wire partner_ignored = (PARTNER < 2 && lane_feedback_next[PARTNER % 2]) || formal_idle_pivot;

            wire own_a     = lane_a_select[3*formal_macro +: 3] == A_FACTOR
                          && lane_b_select[3*formal_macro +: 3] != B_ZERO
                          && !own_ignored;
            wire own_b     = lane_b_select[3*formal_macro +: 3] == B_FACTOR
                          && lane_a_select[3*formal_macro +: 3] != A_ZERO
                          && !lane_partner_select[formal_macro]
                          && !own_ignored;
            wire partner_b = lane_b_select[3*PARTNER +: 3] == B_FACTOR
                          && lane_a_select[3*PARTNER +: 3] != A_ZERO
                          && lane_partner_select[PARTNER]
                          && !partner_ignored;
            wire frame     = (frame_load == 2'd1 && (frame_rotate_a == MACRO || frame_rotate_b == MACRO))
                          || (frame_load == 2'd2 && frame_rotate_b == MACRO);

            assign formal_taken[formal_macro] = own_a || own_b || partner_b || frame;
        end
    endgenerate

    always @(*)
        if (rst_n)
            assert ((formal_taken & ~formal_read_last) == 4'd0);
"""


# The macros that an issued micro-op will take, and those that its read
# enables will read. A forward row takes the lanes that multiply a work
# entry, a back row all four, a Givens row or a start the pair from its
# column, and a pivot with a next frame the macro at column + 2.
ISSUE_READS = """
    wire [3:0] formal_issue_needed;
    wire [3:0] formal_issue_read;

    generate
        for (formal_macro = 0; formal_macro < 4; formal_macro = formal_macro + 1) begin : formal_issue
            wire [1:0] offset = formal_macro - issue_factor_column[1:0];
            wire [1:0] from   = formal_macro - issue_column[1:0];

            assign formal_issue_read[formal_macro] = issue_factor && ({1'b0, offset} < issue_factor_count);
            assign formal_issue_needed[formal_macro] =
                  (issue_kind == KIND_DOT && issue_lanes[formal_macro])
                || issue_kind == KIND_BACK
                || ((issue_kind == KIND_ROW || issue_kind == KIND_START) && from < 2'd2)
                || (issue_kind == KIND_PIVOT && issue_next && from == 2'd2);
        end
    endgenerate
"""


# The registers hold the panel at 1 to 40 dyes.
PANEL = """
    always @(*)
        assume (panel_dyes != 6'd0 && panel_dyes <= 6'd40);
"""


# The vector banks flag only positions below k.
VECTOR_FLAGS = """
    always @(*)
        if (k == 6'd0)
            assume (nonpositive == {FL{1'b0}});
"""


def active_entry(text):
    """Mutants 12 and 104: an add sets a mask bit below 40 that was clear."""
    return PANEL + """
    // From the gradient scan to the add
    wire [5:0] formal_dye0 = column6;
    wire [5:0] formal_dye1 = column6 + 6'd1;
    wire [5:0] formal_dye2 = column6 + 6'd2;
    wire [5:0] formal_dye3 = column6 + 6'd3;

    always @(*) begin
        if (mask_clear)
            assert (!do_add && !do_drop);
        if (do_add || phase == PHASE_FORWARD || phase == PHASE_DIAGONAL || phase == PHASE_Z)
            assert (entering < 6'd40 && !mask_wide[entering]);
        if (phase == PHASE_GRADIENT && best_valid)
            assert (best_dye < 6'd40 && !mask_wide[best_dye]);
        if (group_pending && group_valid)
            assert (group_dye < 6'd40 && !mask_wide[group_dye]);
        if (kind6 == KIND_GRADIENT) begin
            if (scan_eligible[0])
                assert (formal_dye0 < 6'd40 && !mask_wide[formal_dye0]);
            if (scan_eligible[1])
                assert (formal_dye1 < 6'd40 && !mask_wide[formal_dye1]);
            if (scan_eligible[2])
                assert (formal_dye2 < 6'd40 && !mask_wide[formal_dye2]);
            if (scan_eligible[3])
                assert (formal_dye3 < 6'd40 && !mask_wide[formal_dye3]);
        end
    end
"""


def active_drop(text):
    """Mutants 12 and 104: a drop finds k at 1 or more."""
    return VECTOR_FLAGS + """
    // Flags of the moves lie below k, and k holds while moves are in the pipe.
    genvar formal_stage;

    generate
        for (formal_stage = 0; formal_stage < 6; formal_stage = formal_stage + 1) begin : formal_moves
            wire [3:0]    kind    = pipe_kind[4*formal_stage +: 4];
            wire [FL-1:0] flagged = pipe_lanes[FL*formal_stage +: FL];
            wire [5:0]    column  = pipe_column[6*formal_stage +: 6];

            wire [6:0] first = {1'b0, k} + 7'd13 + formal_stage;
            wire [5:0] place0 = column;
            wire [5:0] place1 = column + 6'd1;
            wire [5:0] place2 = column + 6'd2;
            wire [5:0] place3 = column + 6'd3;

            always @(*)
                if (kind == KIND_UPDATE) begin
                    assert ((!flagged[0] || place0 < k) && (!flagged[1] || place1 < k)
                            && (!flagged[2] || place2 < k) && (!flagged[3] || place3 < k));
                    assert ((phase == PHASE_SEARCH && step >= first && step < first + {1'b0, k_chunks})
                            || (formal_stage == 5 && phase == PHASE_DROP && drop_part == DROP_HEAD && step == 7'd0));
                end
        end
    endgenerate

    always @(*) begin
        assert (({24'd0, drop_mask} >> k) == 64'd0);
        if (phase != PHASE_SEARCH && phase != PHASE_DROP)
            assert (drop_mask == 40'd0);
        if (do_drop)
            assert (k != 6'd0);
        if (phase == PHASE_SEARCH || (phase == PHASE_FEASIBLE && any_nonpositive))
            assert (k != 6'd0);
        if (phase == PHASE_DROP && drop_part == DROP_HEAD && step <= 7'd1)
            assert (k != 6'd0);
        if (phase == PHASE_DROP && drop_part == DROP_HEAD)
            assert (step <= 7'd8);
        if (phase == PHASE_SEARCH)
            assert (step <= {1'b0, k} + {1'b0, k_chunks} + 7'd16);
    end
"""


def active_count(text):
    """Mutants 12 and 104: at most 40 dyes are active, as factor_issue assumes."""
    return """
    // Every add sets a clear mask bit below 40 and every drop comes at k >= 1,
    // so k never exceeds the mask bits that are set.
    reg     [6:0] formal_set;
    integer       formal_bit;

    always @(*) begin
        formal_set = 7'd0;
        for (formal_bit = 0; formal_bit < 40; formal_bit = formal_bit + 1)
            formal_set = formal_set + {6'd0, mask[formal_bit]};
    end

    // Conclusions of active_entry and active_drop
    always @(*) begin
        if (mask_clear)
            assume (!do_add && !do_drop);
        if (do_add)
            assume (entering < 6'd40 && !mask_wide[entering]);
        if (do_drop)
            assume (k != 6'd0);
    end

    always @(*) begin
        assert (k <= 6'd40);
        assert ({1'b0, k} <= formal_set);
        if (mask_clear)
            assert ({1'b0, k} + 7'd1 <= formal_set);
    end
"""


def panel_range(text):
    """Mutants 12 and 104: the panel size that PANEL assumes."""
    return """
    always @(*)
        if (rst_n)
            assert (panel_dyes != 6'd0 && panel_dyes <= 6'd40);
"""


def bank_flags(text):
    """Mutants 12 and 104: a vector bank flags no position while k is 0."""
    return """
    always @(*)
        if (active_count == 6'd0)
            assert (!nonpositive);
"""


def factor_issue(text):
    """Mutants 12 and 104: every issue reads the macros that it will take."""
    return MACRO_GENVAR + ISSUE_READS + PANEL + """
    always @(*)
        assume (k <= 6'd40);

    always @(*)
        assert ((formal_issue_needed & ~formal_issue_read) == 4'd0);
"""


def factor_stage_text(read_last):
    return factor_reads_text(read_last) + ISSUE_READS + """
    always @(*)
        assume ((formal_issue_needed & ~formal_issue_read) == 4'd0);
"""


def factor_stage(text):
    """Mutants 12 and 104: no data is taken from a macro that the last edge did not read."""
    return factor_stage_text("formal_read")


def factor_stage_wrong(text):
    """Control that must fail: the reads credited to the next macro up."""
    return factor_stage_text("{formal_read[2:0], formal_read[3]}")


def idle_pivot(text):
    """Mutants 12 and 104: the products of a pivot without a next frame reach no reader."""
    return IDLE_PIVOT + """
    // Operands at stage 1, products and their readers' controls at stage 4
    reg [2:0] formal_idle_products;

    always @(posedge clk)
        formal_idle_products <= {formal_idle_products[1:0], formal_idle_pivot};

    always @(*)
        if (formal_idle_products[2])
            assert (accumulate_mode == 2'd0 && !root_sum && !root_diagonal
                    && operand_mode != 3'd1 && operand_mode != 3'd3
                    && lane_update_mode == UPDATE_NONE);
"""


def diagonal_operand(text):
    """Mutant 5: a diagonal check finds the operand that the root takes with its valid."""
    return """
    always @(*)
        if (diagonal_check)
            assert (!stream && !root_sum && !root_diagonal);
"""


# ------------------------------------------------------------------------------
# Root scaling
# ------------------------------------------------------------------------------
# The operands as the reduction issues them: a diagonal above the floor, a
# rotation's a*a + b*b at or above the given bound and a nonzero line-search
# denominator. scripts/rotation_floor.py shows that every rotation operand
# lies at or above 65,552^2, which is more than 2^32.
ROOT_OPERANDS = """
    always @(*)
        if (in_valid) begin
            assume (in_mode != 2'd3);
            if (in_mode == 2'd0)
                assume (!in_value[47] && in_value > 48'd1024);
            if (in_mode == 2'd1)
                assume (in_value >= 48'd%d);
            if (in_mode == 2'd2)
                assume (in_value != 48'd0);
        end
"""


SEED_FILES = ["rtl/unmix_rsqrt_seed.v"]


def rotation_scale_text(floor):
    return ROOT_OPERANDS % floor + """
    reg [23:0] mutant_out_value;

    always @(posedge clk)
        mutant_out_value <= use_reciprocal ? stage7_reciprocal : (scale_rounded[23] ? 24'h7fffff : scale_rounded);

    always @(*)
        if (out_valid)
            assert (mutant_out_value == out_value);
"""


def rotation_scale(text):
    """Mutant 5: without scale_right[5] the scaling of every issued operand is unchanged."""
    return rotation_scale_text(1 << 32)


def rotation_scale_wrong(text):
    """Control that must fail: rotation operands down to 2^31."""
    return rotation_scale_text(1 << 31)


# ------------------------------------------------------------------------------
# Clear of the entering x entry
# ------------------------------------------------------------------------------
# The mutant clears x at every edge of the z phase, where the design clears
# it at the first. A bank entry is known to be zero from a clear that took
# effect until x is next written, and any write of x ends that knowledge.
X_CLEAR = """
    reg       mutant_x_clear;
    reg [5:0] mutant_x_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_x_clear <= 1'b0;
            mutant_x_index <= 6'd0;
        end else begin
            mutant_x_clear <= phase == PHASE_Z;
            mutant_x_index <= %s;
        end
    end

    reg       formal_zeroed = 1'b0;
    reg [5:0] formal_zeroed_index;

    always @(posedge formal_clk_vectors)
        if (x_copy || x_move || lane_write_x)
            formal_zeroed <= 1'b0;
        else if (x_clear) begin
            formal_zeroed       <= 1'b1;
            formal_zeroed_index <= x_write_index;
        end

    // A clear that the design makes too, or that a copy or move overrides,
    // changes nothing.
    wire formal_same = x_clear && mutant_x_index == x_write_index;
    wire formal_masked = x_copy || (x_move && mutant_x_index == x_write_index);

    always @(*)
        if (mutant_x_clear && !formal_same && !formal_masked)
            assert (formal_zeroed && formal_zeroed_index == mutant_x_index);
"""


def x_clear_text(text, index):
    phase = re.search(r"PHASE_Z: begin\n(.*?)\n            end\n", text, re.S)
    if not phase or "do_x_clear = step == 7'd0;" not in phase.group(1):
        raise ValueError("the z phase's clear of x is not in %s" % SOURCE)
    if len(re.findall(r"\bdo_x_clear\s*=", text)) != 2:
        raise ValueError("do_x_clear has other loads in %s" % SOURCE)
    loads = re.findall(r"^\s*x_write_index\s*<= (.*);$", text, re.M)
    loads = [load for load in loads if load != "6'd0"]
    if len(loads) != 1:
        raise ValueError("no single load of x_write_index in %s" % SOURCE)
    return GATES + X_CLEAR % (index or loads[0])


def x_clear(text):
    """Mutant 110: the z phase clears x at every step, not only at step 0."""
    return x_clear_text(text, None)


def x_clear_wrong(text):
    """Control that must fail: the extra clears aimed at x[k - 1]."""
    return x_clear_text(text, "k - 6'd1")


# ------------------------------------------------------------------------------
# Projection flags
# ------------------------------------------------------------------------------
# The macros' read data plays no part, so the wrapper is left without
# contents and its outputs are free.
SRAM_STUB = """module unmix_sram_512x32 (
    input         clk,
    input         port0_enable,
    input         port0_write,
    input  [3:0]  port0_mask,
    input  [8:0]  port0_address,
    input  [31:0] port0_wdata,
    output [31:0] port0_rdata,
    input         port1_enable,
    input  [8:0]  port1_address,
    output [31:0] port1_rdata
);
endmodule
"""


def stage_upper_text(text, condition):
    loads = [load for load in re.findall(r"^\s*stage_upper\s*<= (.*);$", text, re.M) if load != "2'd0"]
    if len(loads) != 1:
        raise ValueError("no single load of stage_upper in %s" % PROJECTION_SOURCE)
    # A lost reset leaves a plain flop, which also shifts during reset.
    return """
    reg [2:1] mutant_stage_upper;

    always @(posedge clk)
        mutant_stage_upper <= %s;

    always @(*)
        if (%s)
            assert (mutant_stage_upper[2] == stage_upper[2]);
""" % (loads[0].replace("stage_upper", "mutant_stage_upper"), condition)


def stage_upper(text):
    """Mutant 23: stage_upper without its reset, wherever spectra_operand takes it."""
    return stage_upper_text(text, "stage_valid[2]")


def stage_upper_wrong(text):
    """Control that must fail: the compare in every cycle out of reset."""
    return stage_upper_text(text, "rst_n")


CHECKS = {
    "rhs_index": (rhs_index, "PASS", []),
    "work_write": (work_write, "PASS", GATE_FILES),
    "vectors_gate": (vectors_gate, "PASS", GATE_FILES),
    "rhs_index_wrong": (rhs_index_wrong, "FAIL", []),
    "idle_pivot": (idle_pivot, "PASS", []),
    "panel_range": (panel_range, "PASS", []),
    "bank_flags": (bank_flags, "PASS", []),
    "active_entry": (active_entry, "PASS", []),
    "active_drop": (active_drop, "PASS", []),
    "active_count": (active_count, "PASS", []),
    "factor_issue": (factor_issue, "PASS", []),
    "factor_stage": (factor_stage, "PASS", []),
    "factor_stage_wrong": (factor_stage_wrong, "FAIL", []),
    "diagonal_operand": (diagonal_operand, "PASS", []),
    "rotation_scale": (rotation_scale, "PASS", SEED_FILES),
    "rotation_scale_wrong": (rotation_scale_wrong, "FAIL", SEED_FILES),
    "x_clear": (x_clear, "PASS", GATE_FILES),
    "x_clear_wrong": (x_clear_wrong, "FAIL", GATE_FILES),
    "stage_upper": (stage_upper, "PASS", []),
    "stage_upper_wrong": (stage_upper_wrong, "FAIL", []),
}

# Checks on other modules than the sequencer
SOURCES = {
    "panel_range": REGISTER_SOURCE,
    "bank_flags": BANK_SOURCE,
    "rotation_scale": ROOT_SOURCE,
    "rotation_scale_wrong": ROOT_SOURCE,
    "stage_upper": PROJECTION_SOURCE,
    "stage_upper_wrong": PROJECTION_SOURCE,
}

# Modules that a copy instantiates, given without contents
STUBS = {
    "stage_upper": SRAM_STUB,
    "stage_upper_wrong": SRAM_STUB,
}

# The count is inductive in one step, which k-induction finds at once and
# the bit-level prover does not.
ENGINES = {"active_count": ("smtbmc yices", 3), "active_drop": ("smtbmc yices", 4)}

# The sequencer's count and read checks can take longer than the default.
LONG_CHECKS = ["factor_issue", "active_entry", "active_drop", "active_count"]

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
def run(name):
    build, expected, gate_files = CHECKS[name]
    source = SOURCES.get(name, SOURCE)
    top = os.path.splitext(os.path.basename(source))[0]
    copy = top.replace("unmix_", "") + ".v"
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    with open(source) as handle:
        text = handle.read()
    end = text.rindex("endmodule")
    with open(os.path.join(folder, copy), "w") as handle:
        handle.write(text[:end] + (RESET if "rst_n" in text else "") + build(text) + "\n" + text[end:])
    sources = [copy] + [os.path.abspath(path) for path in gate_files]
    if name in STUBS:
        with open(os.path.join(folder, "stubs.v"), "w") as handle:
            handle.write(STUBS[name])
        sources.append("stubs.v")

    # Out-of-range part selects give x, which the aiger writer refuses, so
    # every x becomes a free value. That only widens what the proof covers.
    with open(os.path.join(folder, "check.sby"), "w") as handle:
        engine, depth = ENGINES.get(name, ("abc pdr", None))
        handle.write("""[options]
mode prove
multiclock %s
timeout %d
%s
[engines]
%s

[script]
read_slang %s --top %s
prep -top %s
techmap
opt -fast
setundef -anyseq

[files]
%s
""" % ("on" if set(gate_files) & set(GATE_FILES) else "off", LONG_TIME_LIMIT if name in LONG_CHECKS else TIME_LIMIT,
       "depth %d\n" % depth if depth else "", engine,
       " ".join(os.path.basename(path) for path in sources), top, top, "\n".join(sources)))

    result = subprocess.run(["sby", "-f", "check.sby"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "sby.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    status = re.search(r"DONE \((\w+), rc=\d+\)", result.stdout)
    status = status.group(1) if status else "ERROR"
    lines = [line.split("] ", 1)[-1] for line in result.stdout.splitlines()
             if "summary: Elapsed clock" in line or "failed assertion" in line]
    return status, expected, lines


names = sys.argv[2:] or list(CHECKS)
unknown = [name for name in names if name not in CHECKS]
if unknown:
    print("MUTANT PROOFS FAIL: no check named %s" % ", ".join(unknown))
    sys.exit(1)

failures = []
for name in names:
    status, expected, lines = run(name)
    good = status == expected
    verdict = {"PASS": "proved", "FAIL": "refuted"}.get(status, "undecided (%s)" % status)
    print("%-16s %-10s %s" % (name, verdict, "as expected" if good else "expected %s" % expected.lower()))
    for line in lines:
        print("    " + line)
    if not good:
        failures.append(name)

if failures:
    print("MUTANT PROOFS FAIL: %s" % ", ".join(failures))
    sys.exit(1)
print("MUTANT PROOFS PASS: %d checks" % len(names))
