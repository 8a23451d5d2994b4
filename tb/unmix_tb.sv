// ==============================================================================
// unmix_tb.sv : self-checking top-level testbench of the unmixing engine
// ==============================================================================
`timescale 1ns / 1ps

module unmix_tb;

// ------------------------------------------------------------------------------
// Register map
// ------------------------------------------------------------------------------
localparam logic [13:0] ADDR_ID      = 14'h0000;
localparam logic [13:0] ADDR_CTRL    = 14'h0004;
localparam logic [13:0] ADDR_PANEL   = 14'h0008;
localparam logic [13:0] ADDR_TOL     = 14'h000C;
localparam logic [13:0] ADDR_CAP     = 14'h0010;
localparam logic [13:0] ADDR_STATUS  = 14'h0014;
localparam logic [13:0] ADDR_EVENTS  = 14'h0018;
localparam logic [13:0] ADDR_SPECTRA = 14'h1000;
localparam logic [13:0] ADDR_GRAM    = 14'h2000;
localparam logic [31:0] ID_VALUE     = 32'h554D_0001;

localparam int RESET_PANEL = 40;
localparam int RESET_TOL   = 64;
localparam int RESET_CAP   = 100;

// ------------------------------------------------------------------------------
// Timing
// ------------------------------------------------------------------------------
localparam real PCLK_HALF_NS  = 10.0;
localparam real PCLK_PHASE_NS = 3.71;
localparam real RESET_NS      = 320.0;
localparam int  APB_TIMEOUT   = 400;
localparam int  IDLE_POLLS    = 4000;

// ------------------------------------------------------------------------------
// Solver step costs
// ------------------------------------------------------------------------------
// The costs assume the design's default of four solver lanes, because the
// bench may not override or read the parameter.
localparam int LANES              = 4;
localparam int FACTOR_LANES       = 4;
localparam int COST_START         = 1;
localparam int COST_GRADIENT      = 9;
localparam int COST_FORWARD_ROW   = 7;
localparam int COST_DIAGONAL      = 16;
localparam int COST_Z_UPDATE      = 7;
localparam int COST_BACK_ROW      = 8;
localparam int COST_BACK_TAIL     = 4;
localparam int COST_FEASIBLE      = 2;
localparam int COST_LINE_SEARCH   = 12;
localparam int COST_X_UPDATE      = 5;
localparam int COST_DROP          = 4;
localparam int COST_ROTATION      = 13;
localparam int COST_ROTATION_TAIL = 3;
localparam int COST_RESULT        = 3;

// Event limit at 12 active dyes, against which drops are charged
localparam int EVENT_LIMIT = 2900;

localparam int STEP_GRADIENT    = 1;
localparam int STEP_ADD         = 2;
localparam int STEP_DEPENDENT   = 3;
localparam int STEP_LINE_SEARCH = 4;
localparam int STEP_DROP        = 5;
localparam int STEP_BACK        = 6;

// ------------------------------------------------------------------------------
// Case file layout
// ------------------------------------------------------------------------------
localparam int VECTOR_WORDS  = 1 << 16;
localparam int EVENT_TAG     = 1;
localparam int EVENT_CLASS   = 2;
localparam int EVENT_CYCLES  = 3;
localparam int EVENT_STEPS   = 4;
localparam int EVENT_IN      = 5;
localparam int EVENT_OUT     = 41;
localparam int EVENT_LIST    = 73;

// ------------------------------------------------------------------------------
// Design under test
// ------------------------------------------------------------------------------
logic         clk;
logic         pclk;
logic         rst_n;
logic         presetn;
logic         in_valid;
wire          in_ready;
logic [95:0]  in_data;
logic [15:0]  in_tag;
wire          out_valid;
logic         out_ready;
wire  [127:0] out_data;
wire          out_last;
logic         apb_sel;
logic         apb_enable;
logic         apb_write;
logic [13:0]  apb_addr;
logic [31:0]  apb_wdata;
wire  [31:0]  apb_rdata;
wire          apb_ready;
wire          apb_slverr;
logic         scan_en;
logic         scan_mode;
logic [7:0]   scan_in;
wire  [7:0]   scan_out;

unmix dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

// scan_mode = 1 holds both synchronized resets inactive
wire core_held = !rst_n && !scan_mode;
wire apb_held  = !presetn && !scan_mode;

// ------------------------------------------------------------------------------
// Run state
// ------------------------------------------------------------------------------
string       test_name;
string       case_name;
real         period_ns;
int          seed;
logic [31:0] vectors [0:VECTOR_WORDS-1];
int          config_count;
int          event_count;
logic        checking;
longint      cycle;
int          core_resets;
realtime     core_reset_time;
realtime     apb_reset_time;
logic [31:0] main_random;
logic [31:0] pclk_random;
logic [31:0] ingress_random;
logic [31:0] output_random;

// ------------------------------------------------------------------------------
// Failure and random numbers
// ------------------------------------------------------------------------------
logic failed;

task automatic fail(input string reason);
    if (failed)
        return;
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (at %0.3f ns, cycle %0d)", test_name, reason, $realtime, cycle);
    $fatal(1, "test %s failed", test_name);
endtask

function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
endfunction

function automatic int draw(input int low, input int high);
    main_random = advance(main_random);
    return low + int'(main_random % 32'(high - low + 1));
endfunction

// ------------------------------------------------------------------------------
// Case file access
// ------------------------------------------------------------------------------
function automatic int config_base(input int index);
    return int'(vectors[2 + index]);
endfunction

function automatic int event_base(input int index);
    return int'(vectors[2 + config_count + index]);
endfunction

function automatic int config_field(input int index, input int field);
    return int'(vectors[config_base(index) + field]);
endfunction

function automatic int event_field(input int index, input int field);
    return int'(vectors[event_base(index) + field]);
endfunction

function automatic logic [95:0] in_beat(input int index, input int beat);
    int base;
    base = event_base(index) + EVENT_IN + 3 * beat;
    return {vectors[base + 2], vectors[base + 1], vectors[base]};
endfunction

function automatic logic [127:0] out_beat(input int index, input int beat);
    int base;
    base = event_base(index) + EVENT_OUT + 4 * beat;
    return {vectors[base + 3], vectors[base + 2], vectors[base + 1], vectors[base]};
endfunction

function automatic int event_config(input int index);
    return event_field(index, 0);
endfunction

function automatic logic [15:0] event_tag(input int index);
    return 16'(event_field(index, EVENT_TAG));
endfunction

function automatic int event_active(input int index);
    return event_field(index, EVENT_CLASS) & 63;
endfunction

function automatic int event_drops(input int index);
    return (event_field(index, EVENT_CLASS) >> 16) & 255;
endfunction

function automatic logic [31:0] event_status(input int index);
    logic [31:0] word;
    word = 32'(event_field(index, EVENT_CLASS));
    return {28'd0, word[25], 1'b0, word[24], 1'b0};
endfunction

// ------------------------------------------------------------------------------
// Step costs
// ------------------------------------------------------------------------------
function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
endfunction

function automatic int projection_cycles(input int dyes);
    return ceil_div(dyes, 2) * 48;
endfunction

function automatic int cost_gradient(input int dyes, input int k);
    return ceil_div(dyes, LANES) * (k > 1 ? k : 1) + COST_GRADIENT;
endfunction

function automatic int cost_rows(input int k);
    int cycles;
    cycles = 0;
    for (int i = 0; i < k; i++) cycles += ceil_div(i, FACTOR_LANES) + COST_FORWARD_ROW;
    return cycles;
endfunction

function automatic int cost_back(input int k);
    int cycles;
    int row;
    cycles = COST_BACK_TAIL;
    for (int j = 0; j < k; j++) begin
        row = ceil_div(j, FACTOR_LANES);
        cycles += row > COST_BACK_ROW ? row : COST_BACK_ROW;
    end
    return cycles;
endfunction

function automatic int cost_add(input int k);
    return cost_rows(k) + ceil_div(k, FACTOR_LANES) + COST_DIAGONAL + ceil_div(k, FACTOR_LANES)
           + COST_Z_UPDATE + cost_back(k + 1) + COST_FEASIBLE;
endfunction

function automatic int cost_dependent(input int k);
    return cost_rows(k) + ceil_div(k, FACTOR_LANES) + COST_DIAGONAL;
endfunction

function automatic int cost_line_search(input int k);
    return k + COST_LINE_SEARCH + ceil_div(k, FACTOR_LANES) + COST_X_UPDATE;
endfunction

// Four lanes rotate one row a cycle, so a rotation over more rows than the
// recurrence's length takes a cycle a row
function automatic int cost_drop(input int k, input int position);
    int cycles;
    cycles = COST_DROP;
    if (position < k - 1) begin
        for (int j = position; j < k - 1; j++)
            cycles += k - j > COST_ROTATION ? k - j : COST_ROTATION;
        cycles += COST_ROTATION_TAIL;
    end
    return cycles;
endfunction

// Cycles of an event's adds (selection == 1) or of its drops (selection == 0)
function automatic int event_cost(input int index, input logic selection);
    int dyes;
    int word;
    int kind;
    int k;
    int position;
    int add_cycles;
    int drop_cycles;
    dyes = config_field(event_config(index), 0);
    add_cycles = COST_START + event_active(index) + COST_RESULT;
    drop_cycles = 0;
    for (int i = 0; i < event_field(index, EVENT_STEPS); i++) begin
        word = event_field(index, EVENT_LIST + i);
        kind = (word >> 24) & 255;
        k = (word >> 8) & 255;
        position = word & 255;
        case (kind)
            STEP_GRADIENT:    add_cycles += cost_gradient(dyes, k);
            STEP_ADD:         add_cycles += cost_add(k);
            STEP_DEPENDENT:   add_cycles += cost_dependent(k);
            STEP_LINE_SEARCH: drop_cycles += cost_line_search(k);
            STEP_DROP:        drop_cycles += cost_drop(k, position);
            STEP_BACK:        drop_cycles += cost_back(k) + COST_FEASIBLE;
            default: begin
                $display("BENCH FAIL %s: event %0d has an unknown step code %0d", test_name, index, kind);
                $fatal(1, "test %s failed", test_name);
            end
        endcase
    end
    return selection ? add_cycles : drop_cycles;
endfunction

// ------------------------------------------------------------------------------
// Clocks
// ------------------------------------------------------------------------------
initial begin
    period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
end

// A jitter of up to 0.1 ns on each pclk phase walks the phase against clk,
// because 20 ns against 13.333 ns would otherwise repeat every 40 ns.
initial begin
    pclk = 1'b0;
    pclk_random = 32'h2545_F491;
    #(PCLK_PHASE_NS);
    forever begin
        pclk_random = advance(pclk_random);
        #(PCLK_HALF_NS + (real'(pclk_random % 201) - 100.0) / 1000.0) pclk = ~pclk;
    end
end

// ------------------------------------------------------------------------------
// Ingress driver
// ------------------------------------------------------------------------------
typedef struct packed {
    logic        partial;
    logic [15:0] tag;
    logic [3:0]  beats;
    logic [31:0] index;
} ingress_entry_t;

ingress_entry_t ingress_queue[$];
ingress_entry_t ingress_current;
logic           ingress_busy;
int             ingress_beat;
int             ingress_gap;
int             ingress_gap_max;
int             events_accepted;
int             expect_queue[$];

longint ingress_ready_cycle;
logic   run_clear;

always @(posedge clk) begin
    if (checking) begin
        if (core_held && in_ready && $realtime > core_reset_time)
            fail("in_ready is high during the core reset");
        if (in_ready && run_clear && $realtime > core_reset_time)
            fail("in_ready is high after the core reset before RUN was set");
        if (in_ready) begin
            if (cycle - ingress_ready_cycle < 4)
                fail("in_ready is high twice within four cycles");
            ingress_ready_cycle = cycle;
        end
        if (in_valid && in_ready) begin
            ingress_beat = ingress_beat + 1;
            if (ingress_beat == int'(ingress_current.beats)) begin
                if (!ingress_current.partial) begin
                    expect_queue.push_back(int'(ingress_current.index));
                    events_accepted = events_accepted + 1;
                end
                ingress_busy = 1'b0;
            end
            if (ingress_gap_max > 0) begin
                ingress_random = advance(ingress_random);
                ingress_gap = int'(ingress_random % 32'(ingress_gap_max + 1));
            end
        end
        if (!ingress_busy && ingress_queue.size() > 0) begin
            ingress_current = ingress_queue.pop_front();
            ingress_busy = 1'b1;
            ingress_beat = 0;
        end
    end
    ingress_random = advance(ingress_random);
    if (checking && ingress_busy && ingress_gap == 0) begin
        in_valid <= 1'b1;
        in_tag   <= ingress_current.tag;
        in_data  <= in_beat(int'(ingress_current.index), ingress_beat);
    end else begin
        in_valid <= 1'b0;
        in_data  <= {3{ingress_random}};
        if (!ingress_busy)
            in_tag <= ingress_random[31:16];
        if (ingress_gap > 0)
            ingress_gap = ingress_gap - 1;
    end
end

// ------------------------------------------------------------------------------
// Result monitor
// ------------------------------------------------------------------------------
// Output modes: 0 ready, 1 a growing stall before each beat, 2 random, 3 held off
int           output_mode;
int           output_stall;
int           output_stall_max;
int           output_beats;
int           output_percent;
int           out_beat_index;
int           results_done;
int           results_since_reset;
int           result_index[$];
longint       result_end[$];
logic         out_pending;
logic [127:0] out_held;
logic         out_last_held;
int           out_epoch;
int           last_event;

always @(posedge clk) begin
    logic [127:0] expected;
    int           index;
    cycle = cycle + 1;
    if (checking) begin
        if (core_held && (out_valid || out_last) && $realtime > core_reset_time)
            fail("out_valid or out_last is high during the core reset");
        if (out_pending && out_epoch == core_resets) begin
            if (!out_valid)
                fail("out_valid fell before out_ready");
            else if (out_data !== out_held || out_last !== out_last_held)
                fail("out_data or out_last changed while out_ready was low");
        end
        if (out_valid && out_ready) begin
            if (core_held)
                fail("result beat taken during the core reset");
            if (expect_queue.size() == 0)
                fail($sformatf("result beat %0d with no event outstanding (data %h)", out_beat_index, out_data));
            index = expect_queue[0];
            expected = out_beat(index, out_beat_index);
            if (out_data !== expected)
                fail($sformatf("event %0d beat %0d: out_data %h, expected %h", index, out_beat_index, out_data, expected));
            if (out_last !== (out_beat_index == 7))
                fail($sformatf("event %0d beat %0d: out_last %b", index, out_beat_index, out_last));
            output_beats = output_beats + 1;
            output_stall = 0;
            if (out_beat_index == 7) begin
                void'(expect_queue.pop_front());
                result_index.push_back(index);
                result_end.push_back(cycle);
                results_done = results_done + 1;
                results_since_reset = results_since_reset + 1;
                last_event = index;
                out_beat_index = 0;
            end else begin
                out_beat_index = out_beat_index + 1;
            end
        end else if (out_valid) begin
            output_stall = output_stall + 1;
        end
        out_pending = out_valid && !out_ready;
        out_held = out_data;
        out_last_held = out_last;
        out_epoch = core_resets;
    end
    output_random = advance(output_random);
    case (output_mode)
        1:       out_ready <= output_stall >= (output_beats % (output_stall_max + 1));
        2:       out_ready <= (output_random % 100) < 32'(output_percent);
        3:       out_ready <= 1'b0;
        default: out_ready <= 1'b1;
    endcase
end

// ------------------------------------------------------------------------------
// APB monitor
// ------------------------------------------------------------------------------
logic apb_quiet;

always @(posedge pclk) begin
    if (apb_ready)
        apb_quiet = 1'b0;
    if (checking && apb_quiet && $realtime > apb_reset_time && (apb_rdata !== 32'd0 || apb_slverr !== 1'b0))
        fail("apb_rdata or apb_slverr is not 0 during or after the APB reset before a response");
    if (checking && apb_ready) begin
        if (!(apb_sel && apb_enable))
            fail("apb_ready is high outside an access phase");
        if (apb_held && $realtime > apb_reset_time)
            fail("apb_ready is high during the APB reset");
        if (core_held && $realtime > core_reset_time + 4.0 * 2.0 * PCLK_HALF_NS)
            fail("an APB transfer completed during the core reset");
    end
end

// ------------------------------------------------------------------------------
// APB master
// ------------------------------------------------------------------------------
// The master drives with blocking assignments 1 ns after each rising edge of
// pclk, because Verilator turns non-blocking assignments in initial blocks into
// blocking ones and those would race the slave at the edge.
localparam real APB_DRIVE_NS = 1.0;

int      apb_cycles;
realtime pclk_edge;
logic    apb_abort_on_reset;
realtime apb_ready_time;
int      apb_hold_cycles;

always @(posedge pclk)
    pclk_edge = $realtime;

task automatic apb_drive_point();
    if ($realtime - pclk_edge < APB_DRIVE_NS)
        #(APB_DRIVE_NS - ($realtime - pclk_edge));
endtask

task automatic apb_transfer(input logic write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, output logic completed);
    int      waited;
    int      latest;
    realtime start;
    logic    clean;
    start = $realtime;
    clean = rst_n && presetn;
    completed = 1'b0;
    rdata = 32'd0;
    error = 1'b0;
    apb_drive_point();
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = write ? data : advance(data ^ 32'h9E37_79B9);
    @(posedge pclk);
    #(APB_DRIVE_NS);
    if (apb_held && apb_abort_on_reset) begin
        apb_sel = 1'b0;
        return;
    end
    apb_enable = 1'b1;
    waited = 0;
    forever begin
        @(posedge pclk);
        waited = waited + 1;
        if (apb_held && apb_abort_on_reset) begin
            #(APB_DRIVE_NS);
            apb_sel    = 1'b0;
            apb_enable = 1'b0;
            return;
        end
        if (apb_ready) begin
            rdata = apb_rdata;
            error = apb_slverr;
            completed = 1'b1;
            apb_ready_time = $realtime;
            break;
        end
        if (waited > APB_TIMEOUT)
            fail($sformatf("APB transfer to %h got no apb_ready", address));
    end
    apb_cycles = waited + 1;

    // Wait states of a transfer that no reset has touched: cycle 7 or 8 for a
    // register, 9 or 10 for a table word, and up to 2 more behind a transfer
    // whose handshake is still returning to idle
    latest = (address[13:12] != 2'd0 ? 10 : 8) + 2;
    if (clean && rst_n && presetn && core_reset_time < start && apb_reset_time < start && (waited < 7 || waited > latest))
        fail($sformatf("APB transfer to %h: apb_ready in access cycle %0d, specified 7 to %0d", address, waited, latest));

    // A master that holds the access phase after apb_ready gives the slave no
    // cycle with apb_enable low, so no second transfer may start
    for (int i = 0; i < apb_hold_cycles; i++) begin
        @(posedge pclk);
        if (apb_ready)
            fail($sformatf("access phase to %h held after apb_ready was taken again", address));
    end
    #(APB_DRIVE_NS);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
endtask

task automatic apb_write_check(input logic [13:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    logic        completed;
    apb_transfer(1'b1, address, data, rdata, error, completed);
    if (!completed)
        fail($sformatf("APB write to %h abandoned", address));
    if (error !== error_expected)
        fail($sformatf("APB write of %h to %h: apb_slverr %b, expected %b", data, address, error, error_expected));
endtask

task automatic apb_read_value(input logic [13:0] address, output logic [31:0] rdata, output logic error);
    logic completed;
    apb_transfer(1'b0, address, 32'd0, rdata, error, completed);
    if (!completed)
        fail($sformatf("APB read of %h abandoned", address));
endtask

task automatic apb_read_check(input logic [13:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    apb_read_value(address, rdata, error);
    if (error !== error_expected)
        fail($sformatf("APB read of %h: apb_slverr %b, expected %b", address, error, error_expected));
    if (rdata !== expected)
        fail($sformatf("APB read of %h: %h, expected %h", address, rdata, expected));
endtask

// ------------------------------------------------------------------------------
// Sequences
// ------------------------------------------------------------------------------
task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
endtask

task automatic wait_accepted(input int count);
    longint start;
    start = cycle;
    while (events_accepted < count) begin
        @(posedge clk);
        if (cycle - start > 5000)
            fail("ingress took no event");
    end
endtask

task automatic wait_result_valid();
    longint start;
    start = cycle;
    while (!out_valid) begin
        @(posedge clk);
        if (cycle - start > 20000)
            fail("no result offered");
    end
endtask

task automatic wait_idle();
    logic [31:0] status;
    logic        error;
    for (int poll = 0; poll < IDLE_POLLS; poll++) begin
        apb_read_value(ADDR_STATUS, status, error);
        if (error)
            fail("STATUS read gave apb_slverr");
        if (!status[0])
            return;
    end
    fail("STATUS.BUSY never fell");
endtask

task automatic write_settings(input int index);
    apb_write_check(ADDR_PANEL, 32'(config_field(index, 0)), 1'b0);
    apb_write_check(ADDR_TOL, 32'(config_field(index, 1)), 1'b0);
    apb_write_check(ADDR_CAP, 32'(config_field(index, 2)), 1'b0);
endtask

task automatic load_tables(input int index);
    int base;
    base = config_base(index);
    for (int i = 0; i < int'(vectors[base + 3]); i++)
        apb_write_check(14'(vectors[base + 4 + 2 * i]), vectors[base + 5 + 2 * i], 1'b0);
endtask

task automatic apply_config(input int index);
    apb_write_check(ADDR_CTRL, 32'd0, 1'b0);
    wait_idle();
    load_tables(index);
    write_settings(index);
    apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
endtask

task automatic queue_event(input int index);
    ingress_entry_t entry;
    entry.partial = 1'b0;
    entry.tag = event_tag(index);
    entry.beats = 4'd12;
    entry.index = 32'(index);
    ingress_queue.push_back(entry);
endtask

task automatic queue_partial(input int index, input int beats, input logic [15:0] tag);
    ingress_entry_t entry;
    entry.partial = 1'b1;
    entry.tag = tag;
    entry.beats = 4'(beats);
    entry.index = 32'(index);
    ingress_queue.push_back(entry);
endtask

// Waits until every event handed to the ingress has its result
task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (ingress_queue.size() > 0 || ingress_busy || expect_queue.size() > 0) begin
        @(posedge clk);
        if (cycle - start > longint'(limit))
            fail($sformatf("results missing after %0d cycles (%0d outstanding)", limit, expect_queue.size()));
    end
endtask

task automatic check_status(input logic [31:0] expected);
    apb_read_check(ADDR_STATUS, expected, 1'b0);
endtask

task automatic check_counts();
    apb_read_check(ADDR_EVENTS, 32'(results_since_reset), 1'b0);
    if (results_done > 0)
        check_status(event_status(last_event));
    else
        check_status(32'd0);
endtask

// Reads back some of a configuration's table words
task automatic check_tables(input int index, input int count);
    int base;
    int writes;
    int pick;
    base = config_base(index);
    writes = int'(vectors[base + 3]);
    for (int i = 0; i < count && writes > 0; i++) begin
        pick = count >= writes ? i : draw(0, writes - 1);
        apb_read_check(14'(vectors[base + 4 + 2 * pick]), vectors[base + 5 + 2 * pick], 1'b0);
        if (count >= writes && i == writes - 1)
            break;
    end
endtask

task automatic check_reset_values(input int tolerance);
    apb_read_check(ADDR_CTRL, 32'd0, 1'b0);
    apb_read_check(ADDR_PANEL, 32'(RESET_PANEL), 1'b0);
    apb_read_check(ADDR_TOL, 32'(tolerance), 1'b0);
    apb_read_check(ADDR_CAP, 32'(RESET_CAP), 1'b0);
    apb_read_check(ADDR_STATUS, 32'd0, 1'b0);
    apb_read_check(ADDR_EVENTS, 32'd0, 1'b0);
endtask

// Sum of the model cycles of the events still in the engine, for timeouts
function automatic int outstanding_cycles();
    int cycles;
    cycles = 0;
    foreach (expect_queue[i]) cycles += event_field(expect_queue[i], EVENT_CYCLES) + 2000;
    foreach (ingress_queue[i]) cycles += event_field(int'(ingress_queue[i].index), EVENT_CYCLES) + 2000;
    return cycles + 4000;
endfunction

// Sends one event alone and checks its result and the status registers
task automatic single_event(input int index);
    queue_event(index);
    drain(outstanding_cycles());
    wait_idle();
    check_counts();
endtask

// ------------------------------------------------------------------------------
// Resets
// ------------------------------------------------------------------------------
// Events in flight are lost on a core reset. The pulse processor is not reset,
// so the rest of an event that had started reaches the engine as a partial event.
int reset_hits_ingress;
int reset_hits_output;

task automatic assert_core_reset();
    if (ingress_busy && ingress_beat > 0)
        reset_hits_ingress = reset_hits_ingress + 1;
    if (out_valid || out_beat_index > 0)
        reset_hits_output = reset_hits_output + 1;
    rst_n = 1'b0;
    core_reset_time = $realtime;
    run_clear = 1'b1;
    core_resets = core_resets + 1;
    expect_queue.delete();
    out_beat_index = 0;
    results_since_reset = 0;
    if (ingress_busy && ingress_beat > 0)
        ingress_current.partial = 1'b1;
endtask

// Earliest pclk edge at which the master can see the response to a transfer
// held over a core reset. The core leaves reset on the second clk edge after
// rst_n rises, its request synchronizer passes the request on the next two,
// and acknowledge is a register set one edge later. Acknowledge then crosses
// two pclk flops into the registered apb_ready, which the master samples on
// the following edge. A release within 50 ps of a clk edge leaves the count
// open, so it gives no bound (0).
realtime clk_edge;
realtime core_answer_time;
logic    core_answer_open;

always @(posedge clk)
    clk_edge = $realtime;

always @(posedge rst_n) begin
    realtime release_edge;
    realtime acknowledge_edge;
    int      edges;
    release_edge = $realtime;
    core_answer_time = 0;
    core_answer_open = 1'b1;
    if (release_edge - clk_edge > 0.05) begin
        repeat (5) @(posedge clk);
        acknowledge_edge = $realtime;
        edges = acknowledge_edge - pclk_edge < 0.05 ? 1 : 0;
        while (edges < 4) begin
            @(posedge pclk);
            edges++;
        end
        if (rst_n)
            core_answer_time = $realtime;
    end
    core_answer_open = 1'b0;
end

// Checks the response of a transfer held over the core reset against that edge
task automatic check_core_answer(input string what);
    if (core_answer_open)
        fail($sformatf("%s answered %0.3f ns after the core reset ended, too soon for the request to have crossed",
                       what, apb_ready_time - core_reset_time - RESET_NS));
    if (core_answer_time > 0 && apb_ready_time < core_answer_time - 0.05)
        fail($sformatf("%s answered %0.1f pclk cycles before the request could have crossed after the core reset",
                       what, (core_answer_time - apb_ready_time) / (2.0 * PCLK_HALF_NS)));
    if (core_answer_time > 0 && apb_ready_time > core_answer_time + 2.0 * PCLK_HALF_NS + 0.05)
        fail($sformatf("%s answered %0.1f pclk cycles after the earliest edge, one is allowed",
                       what, (apb_ready_time - core_answer_time) / (2.0 * PCLK_HALF_NS)));
    if (core_answer_time > 0)
        $display("%s answered %0.1f pclk cycles after the earliest edge", what,
                 (apb_ready_time - core_answer_time) / (2.0 * PCLK_HALF_NS));
endtask

task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_reset_time = $realtime;
    apb_quiet = 1'b1;
endtask

// Keeps enough events queued for the ingress to present a beat at every edge
int traffic_next;
logic traffic_on;

always @(posedge clk) begin
    if (traffic_on && ingress_queue.size() < 3) begin
        queue_event(traffic_next);
        traffic_next = (traffic_next + 1) % event_count;
    end
end

task automatic wait_result(input int count);
    longint start;
    start = cycle;
    while (results_since_reset < count) begin
        @(posedge clk);
        if (cycle - start > 40000)
            fail("no result after the reset");
    end
endtask

task automatic restore_after_reset();
    check_tables(0, 6);
    write_settings(0);
    run_clear = 1'b0;
    apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
    wait_result(1);
endtask

// Waits for a beat in the middle of an ingress event (kind 0) or of a result
// (kind 1), then for a random part of a cycle
task automatic wait_state(input int kind);
    int     beat;
    longint start;
    start = cycle;
    beat = kind == 0 ? draw(1, 11) : draw(1, 7);
    forever begin
        @(posedge clk);
        if (kind == 0 && ingress_busy && ingress_beat == beat && in_valid)
            break;
        if (kind == 1 && out_valid && out_beat_index == beat)
            break;
        if (kind > 1 || cycle - start > 20000)
            break;
    end
    #(period_ns * real'(draw(10, 90)) / 100.0);
endtask

// Length in pclk cycles of one uninterrupted transfer
task automatic measure_transfer(output int cycles);
    logic [31:0] rdata;
    logic        error;
    @(posedge pclk);
    apb_read_value(ADDR_ID, rdata, error);
    cycles = apb_cycles;
    $display("reference APB transfer takes %0d pclk cycles", cycles);
endtask

// ------------------------------------------------------------------------------
// Run: sustained workload
// ------------------------------------------------------------------------------
task automatic run_workload(input logic figures);
    int      intervals;
    int      event_cycles;
    int      drop_cycles;
    logic    drop_seen;
    int      excess;
    int      share;
    int      misses;
    int      index;
    int      measured;
    int      expected;
    int      current;
    int      sustained;
    longint  span;
    real     events_per_s;
    realtime sustained_end;

    // One segment for each configuration, loaded once the one before drains
    current = -1;
    sustained = 0;
    sustained_end = 0;
    for (int n = 0; n < event_count; n++) begin
        if (event_config(n) != current) begin
            drain(outstanding_cycles());
            if (current == event_config(0))
                sustained_end = $realtime;
            current = event_config(n);
            apply_config(current);
        end
        if (current == event_config(0))
            sustained = sustained + 1;
        queue_event(n);
    end
    drain(outstanding_cycles());
    if (sustained_end == 0)
        sustained_end = $realtime;

    event_cycles = 0;
    drop_cycles = 0;
    drop_seen = 1'b0;
    misses = 0;
    intervals = 0;
    for (int n = 0; n < event_count; n++) begin
        index = result_index[n];
        expected = event_cost(index, 1'b1) + event_cost(index, 1'b0);
        if (expected != event_field(index, EVENT_CYCLES))
            fail($sformatf("event %0d: bench costs %0d, model %0d", index, expected, event_field(index, EVENT_CYCLES)));
        if (n == 0 || event_config(index) != event_config(result_index[n - 1]))
            continue;
        measured = int'(result_end[n] - result_end[n - 1]);
        intervals = intervals + 1;
        if (event_drops(index) == 0 && event_active(index) == 12 && measured > event_cycles)
            event_cycles = measured;

        // Each drop takes an equal share of the cycles over the event limit,
        // rounded up
        if (event_drops(index) > 0 && event_active(index) == 12) begin
            excess = measured - EVENT_LIMIT;
            share = excess > 0 ? ceil_div(excess, event_drops(index)) : excess / event_drops(index);
            if (!drop_seen || share > drop_cycles)
                drop_cycles = share;
            drop_seen = 1'b1;
        end
        if (event_drops(index) > 0)
            $display("event %0d: %0d cycles, %0d of them for %0d %s (specified %0d)", index, measured,
                     measured - event_cost(index, 1'b1), event_drops(index), event_drops(index) == 1 ? "drop" : "drops",
                     event_cost(index, 1'b0));
        if (measured != expected) begin
            $display("event %0d: interval %0d cycles, specified %0d", index, measured, expected);
            misses = misses + 1;
        end
    end
    if (!drop_seen)
        fail("no event ends with 12 active dyes after a drop");

    // Rate of the sustained segment alone
    span = result_end[sustained - 1] - result_end[0];
    events_per_s = real'(sustained - 1) / (real'(span) * period_ns * 1.0e-9);
    if (figures) begin
        $display("FIGURE event_cycles %0d", event_cycles);
        $display("FIGURE drop_cycles %0d", drop_cycles);
        $display("FIGURE events_per_s %0d", int'(events_per_s));
        $display("FIGURE sustained_end_ns %0d", longint'(sustained_end));
    end else begin
        $display("FIGURE drop_cycles %0d", drop_cycles);
    end
    wait_idle();
    check_counts();
    if (misses > 0)
        fail($sformatf("%0d of %0d intervals differ from the specified step costs", misses, intervals));
endtask

// ------------------------------------------------------------------------------
// Run: tables and register access rules
// ------------------------------------------------------------------------------
task automatic run_tables();
    logic [13:0] unmapped [12];
    logic [31:0] spectra_word;
    logic [31:0] gram_word;
    int          base;

    // Reset values
    apb_read_check(ADDR_ID, ID_VALUE, 1'b0);
    check_reset_values(RESET_TOL);

    // Table load with the engine idle, then read back
    load_tables(0);
    base = config_base(0);
    check_tables(0, int'(vectors[base + 3]));
    spectra_word = vectors[base + 5];
    gram_word = vectors[base + 5 + 2 * (int'(vectors[base + 3]) - 1)];

    // Field widths and reserved bits
    apb_write_check(ADDR_TOL, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_TOL, 32'h007F_FFFF, 1'b0);
    apb_write_check(ADDR_CAP, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(ADDR_CAP, 32'h0000_00FF, 1'b0);
    apb_write_check(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    apb_read_check(ADDR_CTRL, 32'd0, 1'b0);
    apb_write_check(ADDR_PANEL, 32'd23, 1'b0);
    apb_read_check(ADDR_PANEL, 32'd23, 1'b0);

    // Panel size limits
    apb_write_check(ADDR_PANEL, 32'd0, 1'b1);
    apb_write_check(ADDR_PANEL, 32'd41, 1'b1);
    apb_write_check(ADDR_PANEL, 32'd63, 1'b1);
    apb_read_check(ADDR_PANEL, 32'd23, 1'b0);
    apb_write_check(ADDR_PANEL, 32'd1, 1'b0);
    apb_read_check(ADDR_PANEL, 32'd1, 1'b0);
    apb_write_check(ADDR_PANEL, 32'd40, 1'b0);
    apb_read_check(ADDR_PANEL, 32'd40, 1'b0);

    // Access phase held after apb_ready, each followed at once by the next transfer
    for (int hold = 1; hold <= 13; hold++) begin
        apb_hold_cycles = hold == 13 ? 40 : hold;
        apb_write_check(ADDR_TOL, 32'(100 + hold), 1'b0);
        apb_read_check(ADDR_TOL, 32'(100 + hold), 1'b0);
        apb_hold_cycles = 0;
        apb_read_check(ADDR_EVENTS, 32'd0, 1'b0);
    end

    // Byte lanes of the address are ignored
    apb_read_check(ADDR_ID | 14'h3, ID_VALUE, 1'b0);
    apb_write_check(ADDR_TOL | 14'h2, 32'd77, 1'b0);
    apb_read_check(ADDR_TOL | 14'h1, 32'd77, 1'b0);

    // Read-only registers ignore writes
    apb_write_check(ADDR_ID, 32'h0, 1'b0);
    apb_write_check(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write_check(ADDR_EVENTS, 32'h1234_5678, 1'b0);
    apb_read_check(ADDR_ID, ID_VALUE, 1'b0);
    apb_read_check(ADDR_STATUS, 32'd0, 1'b0);
    apb_read_check(ADDR_EVENTS, 32'd0, 1'b0);

    // Unmapped addresses, including aliases of registers and tables
    unmapped = '{14'h001C, 14'h0020, 14'h003C, 14'h0808, 14'h0FFC, 14'h1F00,
                 14'h1F04, 14'h1FFC, 14'h2C80, 14'h2FFC, 14'h3004, 14'h3FFC};
    foreach (unmapped[i]) begin
        apb_read_check(unmapped[i], 32'd0, 1'b1);
        apb_write_check(unmapped[i], 32'h0000_0005, 1'b1);
    end
    apb_read_check(ADDR_CTRL, 32'd0, 1'b0);
    apb_read_check(ADDR_PANEL, 32'd40, 1'b0);
    apb_read_check(ADDR_TOL, 32'd77, 1'b0);
    apb_read_check(ADDR_SPECTRA + 14'h4, vectors[base + 7], 1'b0);
    apb_read_check(ADDR_GRAM + 14'h4, vectors[base + 7 + 2 * 48 * int'((config_field(0, 0) + 1) / 2)], 1'b0);
    check_tables(0, 24);

    // Settings and tables refused while RUN is set
    write_settings(0);
    apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
    apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
    apb_read_check(ADDR_CTRL, 32'd1, 1'b0);
    apb_write_check(14'(vectors[base + 4]), ~spectra_word, 1'b1);
    apb_read_check(14'(vectors[base + 4]), 32'd0, 1'b1);
    apb_write_check(ADDR_GRAM, 32'h0, 1'b1);
    apb_read_check(ADDR_GRAM + 14'h4, 32'd0, 1'b1);
    apb_write_check(ADDR_PANEL, 32'd12, 1'b1);
    apb_write_check(ADDR_TOL, 32'd1, 1'b1);
    apb_write_check(ADDR_CAP, 32'd1, 1'b1);
    apb_read_check(ADDR_PANEL, 32'(config_field(0, 0)), 1'b0);
    apb_read_check(ADDR_TOL, 32'(config_field(0, 1)), 1'b0);
    apb_read_check(ADDR_CAP, 32'(config_field(0, 2)), 1'b0);

    // Refused while BUSY with RUN clear, in projection, in the solve and while
    // the result is held off; the event in the engine still completes
    queue_event(2);
    wait_accepted(1);
    apb_write_check(ADDR_CTRL, 32'd0, 1'b0);
    apb_read_check(ADDR_STATUS, 32'd1, 1'b0);
    apb_write_check(14'(vectors[base + 4]), ~spectra_word, 1'b1);
    apb_read_check(14'(vectors[base + 4]), 32'd0, 1'b1);
    apb_write_check(ADDR_PANEL, 32'd12, 1'b1);
    wait_clocks(projection_cycles(config_field(0, 0)) + 300);
    apb_read_check(ADDR_STATUS, 32'd1, 1'b0);
    apb_write_check(14'(vectors[base + 2 + 2 * int'(vectors[base + 3])]), ~gram_word, 1'b1);
    apb_read_check(ADDR_GRAM + 14'h4, 32'd0, 1'b1);
    apb_write_check(ADDR_TOL, 32'd1, 1'b1);
    output_mode = 3;
    wait_result_valid();
    wait_clocks(100);
    apb_read_check(ADDR_STATUS, event_status(2) | 32'd1, 1'b0);
    apb_write_check(14'(vectors[base + 4]), ~spectra_word, 1'b1);
    apb_write_check(ADDR_CAP, 32'd1, 1'b1);
    output_mode = 0;
    drain(outstanding_cycles());
    wait_idle();
    check_counts();
    apb_read_check(14'(vectors[base + 4]), spectra_word, 1'b0);
    apb_read_check(ADDR_GRAM, vectors[base + 5 + 2 * 48 * int'((config_field(0, 0) + 1) / 2)], 1'b0);
    apb_read_check(14'(vectors[base + 2 + 2 * int'(vectors[base + 3])]), gram_word, 1'b0);
    apb_read_check(ADDR_PANEL, 32'(config_field(0, 0)), 1'b0);
    apb_read_check(ADDR_TOL, 32'(config_field(0, 1)), 1'b0);
    apb_read_check(ADDR_CAP, 32'(config_field(0, 2)), 1'b0);

    // Results from the loaded tables
    apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
    for (int n = 0; n < event_count; n++)
        single_event(n);
endtask

// ------------------------------------------------------------------------------
// Run: backpressure and ingress gaps
// ------------------------------------------------------------------------------
task automatic run_backpressure();
    apply_config(0);

    // A stall of 0 to 9 cycles before each beat, with gaps between beats
    output_mode = 1;
    output_stall_max = 9;
    ingress_gap_max = 5;
    for (int n = 0; n < 7; n++)
        queue_event(n);
    drain(outstanding_cycles() + 20000);

    // Results held off until every buffer is full, then released
    output_mode = 3;
    ingress_gap_max = 0;
    for (int n = 7; n < 12; n++)
        queue_event(n);
    wait_clocks(6000);
    if (results_done != 7)
        fail("a result was sent while out_ready was low");
    output_mode = 0;
    drain(outstanding_cycles());

    // Random out_ready
    output_mode = 2;
    output_percent = 30;
    ingress_gap_max = 3;
    for (int n = 0; n < event_count; n++)
        queue_event(n);
    drain(outstanding_cycles() + 40000);
    output_mode = 0;
    wait_idle();
    check_counts();
endtask

// ------------------------------------------------------------------------------
// Run: core reset alone
// ------------------------------------------------------------------------------
task automatic run_core_reset();
    int          transfer;
    int          offset;
    real         fraction;
    logic [31:0] rdata;
    logic        error;
    logic        completed;
    realtime     done_time;
    realtime     release_time;
    int          tolerance;
    int          resets;
    apply_config(0);
    measure_transfer(transfer);
    traffic_on = 1'b1;
    resets = transfer + 21;
    for (int i = 0; i < resets; i++) begin
        wait_clocks(draw(200, 1500));
        if (i >= transfer + 5)
            wait_state(i % 3);
        else
            @(posedge pclk);
        fraction = real'(draw(15, 85)) / 100.0;
        tolerance = RESET_TOL;
        if (i < transfer + 5) begin
            // TOL write with the reset swept over the transfer; RUN = 1 refuses it
            offset = i;
            done_time = 0;
            fork
                begin
                    apb_transfer(1'b1, ADDR_TOL, 32'(200 + i), rdata, error, completed);
                    done_time = $realtime;
                end
                begin
                    #((real'(offset) + fraction) * 2.0 * PCLK_HALF_NS);
                    assert_core_reset();
                    #(RESET_NS);
                    rst_n = 1'b1;
                    release_time = $realtime;
                end
            join
            if (!completed)
                fail("TOL write abandoned across a core reset");
            // A response that reached the slave before the reset keeps its own
            // error, because the core's response registers have no reset.
            if (done_time < release_time) begin
                if (!error)
                    fail("TOL write answered before the end of the core reset without apb_slverr while RUN was set");
            end else begin
                if (error)
                    fail("TOL write pending across the core reset got apb_slverr");
                check_core_answer("TOL write");
                tolerance = 200 + i;
            end
            $display("core reset %0.2f pclk cycles into a TOL write: response %s the reset, apb_slverr %b",
                     real'(offset) + fraction, done_time < core_reset_time ? "before" :
                     done_time < release_time ? "during" : "after", error);
            check_reset_values(tolerance);
        end else if (i % 2 == 0) begin
            // APB idle through the reset, access in the first cycle after it
            assert_core_reset();
            #(RESET_NS);
            rst_n = 1'b1;
            apb_read_check(ADDR_PANEL, 32'(RESET_PANEL), 1'b0);
            check_reset_values(tolerance);
        end else begin
            // Read started in the reset stays pending until it ends
            assert_core_reset();
            fork
                begin
                    #(RESET_NS / 2.0);
                    apb_read_check(ADDR_CAP, 32'(RESET_CAP), 1'b0);
                    if (!rst_n)
                        fail("CAP read completed during the core reset");
                    check_core_answer("CAP read");
                end
                begin
                    #(RESET_NS);
                    rst_n = 1'b1;
                end
            join
            check_reset_values(tolerance);
        end
        restore_after_reset();
    end
    $display("%0d core resets, %0d during an ingress event, %0d during a result", resets, reset_hits_ingress, reset_hits_output);
    scan_mode_pulses();
    traffic_on = 1'b0;
    drain(outstanding_cycles());
    wait_idle();
    check_counts();
endtask

// Pulses on rst_n and presetn with scan_mode set, in mid-traffic: nothing may
// be reset, so every event still gives its result
task automatic scan_mode_pulses();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic        error;
    for (int i = 0; i < 4; i++) begin
        wait_clocks(draw(200, 1500));
        wait_state(i % 2);
        apb_read_value(ADDR_EVENTS, count_before, error);
        apb_read_check(ADDR_ID, ID_VALUE, 1'b0);
        @(posedge clk);
        #(period_ns * 0.3);
        scan_mode = 1'b1;
        wait_clocks(2);
        fork
            begin
                rst_n = 1'b0;
                #(RESET_NS);
                rst_n = 1'b1;
            end
            begin
                #(real'(draw(0, 40)));
                presetn = 1'b0;
                #(RESET_NS);
                presetn = 1'b1;
            end
            begin
                repeat (12) begin
                    @(posedge pclk);
                    if (apb_rdata !== ID_VALUE || apb_slverr !== 1'b0 || apb_ready)
                        fail("APB response registers changed on presetn with scan_mode set");
                end
                apb_read_check(ADDR_CTRL, 32'd1, 1'b0);
            end
        join

        // Both synchronizers are settled again before scan_mode falls
        wait_clocks(6);
        repeat (4) @(posedge pclk);
        #(APB_DRIVE_NS);
        scan_mode = 1'b0;
        apb_read_check(ADDR_CTRL, 32'd1, 1'b0);
        apb_read_check(ADDR_PANEL, 32'(config_field(0, 0)), 1'b0);
        apb_read_check(ADDR_TOL, 32'(config_field(0, 1)), 1'b0);
        apb_read_check(ADDR_CAP, 32'(config_field(0, 2)), 1'b0);
        apb_read_value(ADDR_EVENTS, count_after, error);
        if (count_after < count_before || count_before == 32'd0)
            fail($sformatf("EVENTS went from %0d to %0d across a core reset pulse with scan_mode set", count_before, count_after));
    end
    $display("4 reset pulses with scan_mode set");
endtask

// ------------------------------------------------------------------------------
// Run: APB reset alone
// ------------------------------------------------------------------------------
// Words read back after each cut transfer. A Gram word shares its macro word
// with its neighbour, so both are read. The table words lie outside the
// 12-dye panel of the reset cases.
localparam int          WATCHED      = 13;
localparam logic [13:0] SPECTRA_LOW  = ADDR_SPECTRA + 14'h04B0;
localparam logic [13:0] SPECTRA_HIGH = ADDR_SPECTRA + 14'h0EFC;
localparam logic [13:0] GRAM_LOW     = ADDR_GRAM + 14'h004C;
localparam logic [13:0] GRAM_HIGH    = ADDR_GRAM + 14'h0C7C;

logic [13:0] watched_address [WATCHED];
logic [31:0] watched_value   [WATCHED];
string       watched_name    [WATCHED];

function automatic int watched_index(input logic [13:0] address);
    for (int i = 0; i < WATCHED; i++)
        if (watched_address[i] == address)
            return i;
    return -1;
endfunction

function automatic logic same_gram_pair(input logic [13:0] first, input logic [13:0] second);
    return first[13:12] == 2'b10 && second[13:12] == 2'b10 && first[11:3] == second[11:3];
endfunction

// Cut transfers and the other slave's writes
localparam int CUT_KINDS = 8;

string       cut_name        [CUT_KINDS];
logic        cut_write       [CUT_KINDS];
logic [13:0] cut_address     [CUT_KINDS];
logic [31:0] cut_data        [CUT_KINDS];
logic [13:0] bus_address     [CUT_KINDS][2];
logic [31:0] bus_data        [CUT_KINDS][2];
int          cut_cases       [CUT_KINDS];
int          cut_performed   [CUT_KINDS];
int          cut_completed   [CUT_KINDS];

task automatic set_cut_kind(input int kind, input string name, input logic write, input logic [13:0] address,
                            input logic [31:0] data, input logic [13:0] bus_first, input logic [31:0] data_first,
                            input logic [13:0] bus_second, input logic [31:0] data_second);
    cut_name[kind]       = name;
    cut_write[kind]      = write;
    cut_address[kind]    = address;
    cut_data[kind]       = data;
    bus_address[kind][0] = bus_first;
    bus_data[kind][0]    = data_first;
    bus_address[kind][1] = bus_second;
    bus_data[kind][1]    = data_second;
    cut_cases[kind]      = 0;
    cut_performed[kind]  = 0;
    cut_completed[kind]  = 0;
endtask

// Reads one watched word and fails unless it holds its value from before the
// reset, or the cut write's data where that write names it
task automatic check_watched(input string what, input int index, input logic own_allowed,
                             input logic [31:0] own, output logic changed);
    logic [31:0] value;
    logic        error;
    apb_read_value(watched_address[index], value, error);
    if (error)
        fail($sformatf("%s: read of %s gave apb_slverr", what, watched_name[index]));
    changed = value !== watched_value[index];
    if (changed && !(own_allowed && value === own))
        fail($sformatf("%s: %s reads %h, held %h before%s", what, watched_name[index], value, watched_value[index],
                       own_allowed ? $sformatf(", written %h", own) : ""));
endtask

// Delay from a pclk edge to the reset of one slot. The clk edges before the
// next pclk edge split the cycle into two or three parts, and the slots put
// two resets into each part at random, so that every window of the crossing
// is hit whatever the phase of the clocks. Cycle 0 starts after the master's
// setup drive, so that the bus carries the other slave's write through the
// whole reset.
function automatic real slot_delay(input int edges, input int slot);
    real bounds [4];
    real next;
    real low;
    real high;
    int  parts;
    int  part;
    bounds[0] = edges == 0 ? APB_DRIVE_NS + 0.25 : 0.0;
    next = clk_edge + period_ns - $realtime;
    while (next <= bounds[0])
        next = next + period_ns;
    parts = 1;
    while (next < 19.5 && parts < 3) begin
        bounds[parts] = next;
        parts = parts + 1;
        next = next + period_ns;
    end
    bounds[parts] = 19.5;
    part = (slot / 2) % parts;
    low = bounds[part];
    high = bounds[part + 1];
    return low + (high - low) * (real'(slot % 2 == 0 ? draw(15, 45) : draw(55, 85)) / 100.0);
endfunction

// One transfer cut by an APB reset in a slot of the pclk cycle that begins
// edges pclk edges after its setup phase is driven. The bus carries one of the
// other slave's writes from the reset on.
task automatic cut_by_reset(input int kind, input int edges, input int slot);
    logic [31:0] rdata;
    logic        error;
    logic        completed;
    logic        changed;
    logic        performed;
    logic        named;
    realtime     start;
    realtime     assert_time;
    string       what;
    int          target;
    int          variant;

    // The handshake of the last transfer is idle after three pclk cycles, so
    // the crossing takes the same edges in every case of one kind
    variant = slot % 2;
    repeat (3) @(posedge pclk);
    wait_clocks(draw(1, 3));
    @(posedge pclk);
    start = $realtime;
    fork
        apb_transfer(cut_write[kind], cut_address[kind], cut_data[kind], rdata, error, completed);
        begin
            repeat (edges) @(posedge pclk);
            #(slot_delay(edges, slot));
            assert_apb_reset();
            assert_time = $realtime;
            apb_sel    = 1'b0;
            apb_enable = 1'b0;
            apb_write  = 1'b1;
            apb_addr   = bus_address[kind][variant];
            apb_wdata  = bus_data[kind][variant];
            #(RESET_NS);
            presetn = 1'b1;
        end
    join
    what = $sformatf("APB reset %0.2f pclk cycles into a %s, bus writing %h to %h",
                     (assert_time - start) / (2.0 * PCLK_HALF_NS), cut_name[kind], bus_data[kind][variant],
                     bus_address[kind][variant]);
    target = watched_index(cut_address[kind]);
    if (completed && (error || rdata !== (cut_write[kind] ? 32'd0 : watched_value[target])))
        fail($sformatf("%s: completed with read data %h, apb_slverr %b", what, rdata, error));

    // Registers first, then the cut write undone so that RUN is 0 for the tables
    performed = 1'b0;
    for (int i = 0; i < 7; i++) begin
        check_watched(what, i, cut_write[kind] && i == target, cut_data[kind], changed);
        performed = performed | changed;
    end
    if (performed)
        apb_write_check(watched_address[target], watched_value[target], 1'b0);
    for (int i = 7; i < WATCHED; i++) begin
        named = watched_address[i] == cut_address[kind] || watched_address[i] == bus_address[kind][variant]
                || same_gram_pair(watched_address[i], cut_address[kind])
                || same_gram_pair(watched_address[i], bus_address[kind][variant]);
        if (named) begin
            check_watched(what, i, cut_write[kind] && i == target, cut_data[kind], changed);
            if (changed) begin
                performed = 1'b1;
                apb_write_check(watched_address[i], watched_value[i], 1'b0);
            end
        end
    end

    // A reset before the first edge of the access phase leaves the core nothing
    // to perform, and a response means that the core performed the write
    if (performed && edges < 2)
        fail($sformatf("%s: performed, though the reset came before its access phase", what));
    if (cut_write[kind] && completed && !performed)
        fail($sformatf("%s: completed but not performed", what));
    cut_cases[kind]++;
    if (performed)
        cut_performed[kind]++;
    if (completed)
        cut_completed[kind]++;
endtask

// APB reset alone at each phase of a transfer's crossing, with RUN = 0 and the
// engine idle so that the tables can be written
task automatic apb_reset_sweep();
    logic [31:0] rdata;
    logic        error;
    logic        completed;
    int          length;
    int          total;

    watched_address = '{ADDR_ID, ADDR_CTRL, ADDR_PANEL, ADDR_TOL, ADDR_CAP, ADDR_STATUS, ADDR_EVENTS,
                        SPECTRA_LOW, SPECTRA_HIGH, GRAM_LOW - 14'h4, GRAM_LOW, GRAM_HIGH - 14'h4, GRAM_HIGH};
    watched_name = '{"ID", "CTRL", "PANEL", "TOL", "CAP", "STATUS", "EVENTS", "SPECTRA word 300",
                     "SPECTRA word 959", "GRAM word 18", "GRAM word 19", "GRAM word 798", "GRAM word 799"};
    set_cut_kind(0, "STATUS read",  1'b0, ADDR_STATUS,  32'h0,          ADDR_CAP,     32'h0000_00D2,
                 GRAM_HIGH,    32'h5A5A_A5A5);
    set_cut_kind(1, "GRAM read",    1'b0, GRAM_LOW,     32'h0,          GRAM_LOW,     32'h1357_9BDF,
                 ADDR_TOL,     32'h0000_5A5A);
    set_cut_kind(2, "CAP write",    1'b1, ADDR_CAP,     32'h0000_002A,  ADDR_CAP,     32'h0000_00D2,
                 ADDR_TOL,     32'h0003_C3C3);
    set_cut_kind(3, "TOL write",    1'b1, ADDR_TOL,     32'h0001_2345,  ADDR_TOL,     32'h0006_0F0F,
                 ADDR_PANEL,   32'h0000_0011);
    set_cut_kind(4, "PANEL write",  1'b1, ADDR_PANEL,   32'h0000_000C,  ADDR_PANEL,   32'h0000_0021,
                 SPECTRA_LOW,  32'hA5A5_5A5A);
    set_cut_kind(5, "CTRL write",   1'b1, ADDR_CTRL,    32'h0000_0001,  ADDR_CAP,     32'h0000_00D2,
                 SPECTRA_HIGH, 32'h0F0F_F0F0);
    set_cut_kind(6, "SPECTRA write", 1'b1, SPECTRA_LOW, 32'h7FFF_8001,  SPECTRA_LOW,  32'h0123_4567,
                 GRAM_LOW,     32'h2222_DDDD);
    set_cut_kind(7, "GRAM write",   1'b1, GRAM_HIGH,    32'h4000_C000,  GRAM_HIGH,    32'h7654_3210,
                 SPECTRA_HIGH, 32'h3333_CCCC);

    // Known start state, distinct from every cut and bus word
    apb_write_check(ADDR_CTRL, 32'd0, 1'b0);
    wait_idle();
    apb_write_check(ADDR_PANEL, 32'(RESET_PANEL), 1'b0);
    apb_write_check(ADDR_TOL, 32'(RESET_TOL), 1'b0);
    apb_write_check(ADDR_CAP, 32'(RESET_CAP), 1'b0);
    for (int i = 7; i < WATCHED; i++)
        apb_write_check(watched_address[i], 32'h1111_0000 * 32'(i) + 32'(i), 1'b0);
    for (int i = 0; i < WATCHED; i++) begin
        apb_read_value(watched_address[i], watched_value[i], error);
        if (error)
            fail($sformatf("read of %s before the APB reset sweep gave apb_slverr", watched_name[i]));
    end

    // Resets from the setup phase to two cycles past the response
    total = 0;
    for (int kind = 0; kind < CUT_KINDS; kind++) begin
        @(posedge pclk);
        apb_transfer(cut_write[kind], cut_address[kind], watched_value[watched_index(cut_address[kind])],
                     rdata, error, completed);
        length = apb_cycles;
        for (int edges = 0; edges <= length + 1; edges++)
            for (int slot = 0; slot < 6; slot++)
                cut_by_reset(kind, edges, slot);
        if (cut_write[kind] && (cut_performed[kind] == 0 || cut_performed[kind] == cut_cases[kind]))
            fail($sformatf("APB reset sweep over a %s: %0d of %0d cases performed", cut_name[kind],
                           cut_performed[kind], cut_cases[kind]));
        if (cut_completed[kind] == 0)
            fail($sformatf("APB reset sweep over a %s: no case completed", cut_name[kind]));
        $display("APB reset sweep over a %s of %0d pclk cycles: %0d cases, %0d performed, %0d completed",
                 cut_name[kind], length, cut_cases[kind], cut_performed[kind], cut_completed[kind]);
        total += cut_cases[kind];
    end
    $display("APB reset sweep: %0d cases", total);
endtask

task automatic run_apb_reset();
    int          transfer;
    real         fraction;
    real         start;
    logic [31:0] rdata;
    logic        error;
    logic        completed;
    realtime     done_time;
    realtime     assert_time;
    logic        write;
    apply_config(0);
    measure_transfer(transfer);
    traffic_on = 1'b1;
    for (int offset = 0; offset < transfer + 6; offset++) begin
        for (int variant = 0; variant < 2; variant++) begin
            wait_clocks(draw(50, 400));
            @(posedge pclk);
            start = $realtime;
            fraction = real'(draw(15, 85)) / 100.0;
            write = variant == 0;
            done_time = 0;
            fork
                begin
                    if (write)
                        apb_transfer(1'b1, ADDR_CTRL, 32'd0, rdata, error, completed);
                    else
                        apb_transfer(1'b0, ADDR_EVENTS, 32'd0, rdata, error, completed);
                    if (completed)
                        done_time = $realtime;
                end
                begin
                    #((real'(offset) + fraction) * 2.0 * PCLK_HALF_NS);
                    assert_apb_reset();
                    assert_time = $realtime;
                    #(RESET_NS);
                    presetn = 1'b1;
                end
            join

            // First access in the first cycle after the reset
            apb_read_check(ADDR_ID, ID_VALUE, 1'b0);
            apb_read_value(ADDR_CTRL, rdata, error);
            if (error)
                fail("CTRL read after the APB reset gave apb_slverr");
            if (write && assert_time < start + 2.0 * 2.0 * PCLK_HALF_NS && rdata !== 32'd1)
                fail("a write cut by the APB reset before its access phase took effect");
            if (write && completed && rdata !== 32'd0)
                fail("a completed CTRL write was lost by the APB reset");
            if (!write && rdata !== 32'd1)
                fail("CTRL changed across an APB reset during a read");
            $display("APB reset %0.2f pclk cycles into a %s: transfer %s, CTRL %0d after",
                     real'(offset) + fraction, write ? "CTRL write" : "EVENTS read",
                     completed ? "completed" : "abandoned", rdata);
            apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
            apb_read_check(ADDR_CTRL, 32'd1, 1'b0);
        end
    end

    // Access presented during the reset by a master that is not reset with the slave
    apb_abort_on_reset = 1'b0;
    for (int i = 0; i < 4; i++) begin
        wait_clocks(draw(50, 400));
        @(posedge pclk);
        fork
            begin
                #(2.0 * PCLK_HALF_NS * 1.3);
                assert_apb_reset();
                #(RESET_NS);
                presetn = 1'b1;
            end
            begin
                #(2.0 * PCLK_HALF_NS * (1.5 + 4.0 * real'(i)));
                apb_read_check(ADDR_ID, ID_VALUE, 1'b0);
                if (!presetn)
                    fail("ID read completed during the APB reset");
            end
        join
        apb_read_check(ADDR_CTRL, 32'd1, 1'b0);
    end
    apb_abort_on_reset = 1'b1;

    traffic_on = 1'b0;
    drain(outstanding_cycles());
    wait_idle();
    check_counts();
    apb_reset_sweep();
endtask

// ------------------------------------------------------------------------------
// Run: both resets together
// ------------------------------------------------------------------------------
task automatic run_both_reset();
    real         fraction;
    real         skew;
    real         core_hold;
    real         apb_hold;
    logic [31:0] rdata;
    logic        error;
    logic        completed;
    logic        write;
    apply_config(0);
    traffic_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
        wait_clocks(draw(200, 2500));
        if (i % 2 == 0) begin
            wait_state(i % 3);
            fraction = 0.0;
        end else begin
            @(posedge pclk);
            fraction = real'(draw(0, 1200)) / 100.0;
        end
        skew = real'(draw(0, 40));
        core_hold = RESET_NS + real'(i % 2 == 0 ? 0 : draw(0, 80));
        apb_hold = RESET_NS + real'(i % 2 == 1 ? 0 : draw(0, 80));
        write = (i % 4) < 2;
        fork
            begin
                if (write)
                    apb_transfer(1'b1, ADDR_TOL, 32'd300, rdata, error, completed);
            end
            begin
                #(fraction * 2.0 * PCLK_HALF_NS);
                assert_core_reset();
                fork
                    begin
                        #(skew);
                        assert_apb_reset();
                        #(apb_hold);
                        presetn = 1'b1;
                    end
                    begin
                        #(core_hold);
                        rst_n = 1'b1;
                    end
                join
            end
        join

        // First access at the later release; the core has cleared TOL either way
        apb_read_check(ADDR_PANEL, 32'(RESET_PANEL), 1'b0);
        check_reset_values(RESET_TOL);
        restore_after_reset();
    end
    $display("8 resets of both domains, %0d during an ingress event, %0d during a result", reset_hits_ingress, reset_hits_output);
    traffic_on = 1'b0;
    drain(outstanding_cycles());
    wait_idle();
    check_counts();
endtask

// ------------------------------------------------------------------------------
// Run: numeric cases, one event at a time
// ------------------------------------------------------------------------------
task automatic run_numerics();
    int current;
    current = -1;
    for (int n = 0; n < event_count; n++) begin
        if (event_config(n) != current) begin
            current = event_config(n);
            apply_config(current);
        end
        single_event(n);
        $display("event %0d: %0d dyes, %0d active, class %h", n, config_field(current, 0),
                 event_active(n), event_field(n, EVENT_CLASS));
    end
endtask

// ------------------------------------------------------------------------------
// Run: framing by tag
// ------------------------------------------------------------------------------
task automatic run_framing();
    int accepted;
    apply_config(0);
    queue_event(0);
    for (int n = 1; n < event_count; n++) begin
        queue_partial(n, 12 - n, event_tag(n) ^ 16'h5A5A);
        queue_event(n);
        if (n == 6) begin
            drain(outstanding_cycles());
            ingress_gap_max = 4;
        end
    end
    drain(outstanding_cycles());
    wait_idle();
    check_counts();

    // A partial event keeps the engine busy until the next tag arrives
    queue_partial(0, 5, event_tag(0) ^ 16'h5A5A);
    for (int i = 0; i < 5000 && (ingress_busy || ingress_queue.size() > 0); i++)
        @(posedge clk);
    if (ingress_busy || ingress_queue.size() > 0)
        fail("ingress took no partial event");
    wait_clocks(300);
    apb_read_check(ADDR_STATUS, event_status(last_event) | 32'd1, 1'b0);
    queue_event(0);
    drain(outstanding_cycles());
    wait_idle();
    check_counts();

    // RUN cleared mid-event: the event completes, the next waits for RUN
    queue_event(1);
    for (int i = 0; i < 5000 && !(ingress_busy && ingress_beat == 1); i++)
        @(posedge clk);
    apb_write_check(ADDR_CTRL, 32'd0, 1'b0);
    if (!ingress_busy || ingress_beat == 0)
        fail("event left the ingress before RUN was cleared");
    accepted = events_accepted + 1;
    queue_event(2);
    wait_accepted(accepted);
    wait_clocks(1500);
    if (events_accepted != accepted || ingress_beat != 0 || !in_valid)
        fail("beat 0 taken while RUN was clear");
    apb_write_check(ADDR_CTRL, 32'd1, 1'b0);
    drain(outstanding_cycles());
    wait_idle();
    check_counts();
endtask

// ------------------------------------------------------------------------------
// Run: random mixed traffic
// ------------------------------------------------------------------------------
task automatic run_random();
    int current;
    output_mode = 2;
    output_percent = 60;
    ingress_gap_max = 3;
    current = -1;
    for (int n = 0; n < event_count; n++) begin
        if (event_config(n) != current) begin
            drain(outstanding_cycles() + 20000);
            current = event_config(n);
            apply_config(current);
        end
        queue_event(n);
    end
    drain(outstanding_cycles() + 20000);
    wait_idle();
    check_counts();
endtask

// ------------------------------------------------------------------------------
// Main sequence
// ------------------------------------------------------------------------------
initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 14'd0;
    apb_wdata = 32'd0;
    in_valid = 1'b0;
    in_data = 96'd0;
    in_tag = 16'd0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    checking = 1'b0;
    failed = 1'b0;
    cycle = 0;
    core_resets = 0;
    core_reset_time = 0;
    apb_reset_time = 0;
    apb_cycles = 0;
    pclk_edge = 0;
    apb_abort_on_reset = 1'b1;
    apb_ready_time = 0;
    apb_hold_cycles = 0;
    clk_edge = 0;
    core_answer_time = 0;
    core_answer_open = 1'b0;
    ingress_busy = 1'b0;
    ingress_beat = 0;
    ingress_ready_cycle = -8;
    run_clear = 1'b0;
    apb_quiet = 1'b0;
    ingress_gap = 0;
    ingress_gap_max = 0;
    ingress_current = '0;
    events_accepted = 0;
    output_mode = 0;
    output_stall = 0;
    output_stall_max = 0;
    output_beats = 0;
    output_percent = 100;
    out_beat_index = 0;
    results_done = 0;
    results_since_reset = 0;
    out_pending = 1'b0;
    out_held = 128'd0;
    out_last_held = 1'b0;
    out_epoch = 0;
    last_event = 0;
    traffic_next = 0;
    traffic_on = 1'b0;
    reset_hits_ingress = 0;
    reset_hits_output = 0;

    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    main_random = 32'h1234_5679 ^ (32'(seed) * 32'h9E37_79B9);
    ingress_random = advance(main_random ^ 32'h0BAD_CAFE);
    output_random = advance(main_random ^ 32'h7F4A_7C15);
    case (test_name)
        "core_reset", "apb_reset", "both_reset": case_name = "resets";
        default:                                 case_name = test_name;
    endcase
    $readmemh({"tests/cases/", case_name, ".hex"}, vectors);
    config_count = int'(vectors[0]);
    event_count = int'(vectors[1]);
    if (event_count == 0 || config_count == 0)
        fail({"no vectors in tests/cases/", case_name, ".hex"});
    $display("test %s, %0d configurations, %0d events, clk %0.3f ns", test_name, config_count, event_count, period_ns);

    // Both resets from time zero at their minimum length
    #(RESET_NS);
    presetn = 1'b1;
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    wait_clocks(4);

    case (test_name)
        "workload":     run_workload(1'b1);
        "drops":        run_workload(1'b0);
        "tables":       run_tables();
        "backpressure": run_backpressure();
        "core_reset":   run_core_reset();
        "apb_reset":    run_apb_reset();
        "both_reset":   run_both_reset();
        "numerics":     run_numerics();
        "framing":      run_framing();
        "random":       run_random();
        default:        fail({"unknown test ", test_name});
    endcase

    // Nothing may follow the last expected result
    wait_clocks(200);
    if (out_valid)
        fail("out_valid with no event outstanding");
    $display("FIGURE cycles %0d", cycle);
    $display("%0d events accepted, %0d results checked", events_accepted, results_done);
    $display("BENCH PASS");
    $finish;
end

// ------------------------------------------------------------------------------
// Watchdog
// ------------------------------------------------------------------------------
initial begin
    #(8.0e6);
    fail("watchdog: the run did not finish within 8 ms");
end

endmodule
