`timescale 1ns / 1ps

module clu_pclk_stop_tb;

// REGISTER AND BOUNDS
localparam logic [11:0] ADDR_TABLE_ADDR = 12'h040;
localparam real PCLK_NS        = 10.0;
localparam int  APB_EDGES      = 10;      // setup edge to the edge that samples pready
localparam real RESET_SERVE_NS = 100.0;   // an access that starts this long after edge L is served
localparam int  SETTLE_EDGES   = 20;      // pclk runs 200 ns after a trial before the read-back
localparam int  MESSAGES       = 30;
localparam real WATCHDOG_NS    = 2.0e4;

// SWEEP
real period_ns = 1.176;
real delay_first_ns = 20.0;
real delay_last_ns = 120.0;
real delay_step_ns = 0.37;
int  widths = 3;          // reset lengths of 1 to this many clk edges
int  setup_edges = 2;     // setup phase sampled at pclk edge 1 to this after the restart
int  stop_first = 0;      // stops swept, all by default
int  stop_last = 3;

// STOPS
// pclk stops before the reset, either right after the edge that ends the last access, while the bridge's
// acknowledge synchronizer still holds the high level, or after two idle edges, once both synchronizers
// have settled. The third stop comes after a reset that pclk ran through, while the bridge's copy of the
// ready level is still low. The fourth comes right after the first pclk edge at which the core's ready
// level to the bridge is low: the synchronizer's first flop holds the low across the stop and its second
// still holds the high from before the reset.
localparam int  STOP_AT_END   = 0;
localparam int  STOP_IDLE     = 1;
localparam int  STOP_LATE     = 2;
localparam int  STOP_READY    = 3;
localparam real LATE_STOP_NS  = 25.0;     // from edge L to the stop
localparam real LATE_START_NS = 45.0;     // earliest restart after such a stop
localparam real READY_START_NS = 30.0;    // earliest restart after a stop at the ready level's fall

function automatic string stop_name(input int stop);
    case (stop)
        STOP_AT_END: return "stop at the end of the last access";
        STOP_IDLE: return "stop after two idle edges";
        STOP_READY: return "stop at the first edge after the ready level falls";
        default: return $sformatf("stop %0.0f ns after L", LATE_STOP_NS);
    endcase
endfunction

// CLOCKS
logic    clk = 1'b0;
logic    pclk = 1'b0;
logic    rst_n = 1'b0;
logic    presetn = 1'b0;
int      pcycle = 0;
realtime clk_edge_time = 0.0;
realtime pclk_edge_time = 0.0;

initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("delay_first_ns=%f", delay_first_ns));
    void'($value$plusargs("delay_last_ns=%f", delay_last_ns));
    void'($value$plusargs("delay_step_ns=%f", delay_step_ns));
    void'($value$plusargs("widths=%d", widths));
    void'($value$plusargs("setup_edges=%d", setup_edges));
    if ($value$plusargs("stop=%d", stop_first))
        stop_last = stop_first;
    forever #(period_ns / 2.0) clk = ~clk;
end

always @(posedge clk) clk_edge_time = $realtime;

// pclk stops low after a falling edge while pclk_hold is set, and starts again with a rising edge at
// pclk_restart_time
bit      pclk_hold = 1'b0;
bit      pclk_stopped = 1'b0;
realtime pclk_restart_time = 0.0;

initial begin
    #3.37;
    forever begin
        pclk = 1'b1;
        #(PCLK_NS / 2.0);
        pclk = 1'b0;
        #(PCLK_NS / 2.0);
        if (pclk_hold) begin
            pclk_stopped = 1'b1;
            wait (!pclk_hold);
            if (pclk_restart_time > $realtime)
                #(pclk_restart_time - $realtime);
            pclk_stopped = 1'b0;
        end
    end
end

always @(posedge pclk) begin
    pcycle <= pcycle + 1;
    pclk_edge_time = $realtime;
end

// DUT
logic        psel = 1'b0;
logic        penable = 1'b0;
logic        pwrite = 1'b0;
logic [11:0] paddr = 12'd0;
logic [31:0] pwdata = 32'd0;
wire  [31:0] prdata;
wire         pready;
wire         pslverr;
wire         rec_valid;
wire         rec_last;
wire [127:0] rec_data;
wire [15:0]  scan_out;

clu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cell_valid  (1'b0),
    .cell_first  (1'b0),
    .cell_region (3'd0),
    .cell_data   (64'd0),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last),
    .rec_data    (rec_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
);

// ERRORS AND COUNTS
int    errors = 0;
string trial_text = "power-on";
bit    sweep_reported = 1'b0;    // the first failure of each part of the sweep is always printed
int    trials = 0;
int    refused = 0;
int    served = 0;
int    failed_trials = 0;

function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGES || !sweep_reported)
        $display("CHECK FAIL %s: %s (at %0.3f ns)", trial_text, message, $realtime);
    sweep_reported = 1'b1;
endfunction

// every trial takes well under a microsecond
initial begin
    int trials_seen;
    trials_seen = -1;
    forever begin
        #(WATCHDOG_NS);
        if (trials == trials_seen) begin
            fail($sformatf("watchdog: no trial ended in %0.0f ns", WATCHDOG_NS));
            $display("FAIL");
            $fatal(1, "pclk stop bench: watchdog");
        end
        trials_seen = trials;
    end
end

// PORT MONITOR
// Values are read at the rising edge, before the design's registers move, so they are what the master samples.
bit monitor_on = 1'b0;

always @(posedge pclk) begin
    if (monitor_on) begin
        if ($isunknown({pready, pslverr}))
            fail($sformatf("pready %b pslverr %b unknown", pready, pslverr));
        if (pslverr === 1'b1 && pready !== 1'b1)
            fail("pslverr without pready");
        if (pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1))
            fail("pready outside an access phase");
    end
end

// APB MASTER
int      setup_edge = 0;
realtime setup_time = 0.0;

// The setup phase goes on the bus now and is sampled at the next pclk edge, stopped clock or not.
task automatic drive_setup(input bit write, input logic [31:0] wdata);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = ADDR_TABLE_ADDR;
    pwdata = write ? wdata : 32'hDEAD_BEEF;
    setup_edge = pcycle + 1;
endtask

// From the setup on the bus to the edge after the one that samples pready
task automatic finish_transfer(output logic error, output logic [31:0] rdata);
    @(negedge pclk);
    setup_time = pclk_edge_time;
    if (pcycle != setup_edge)
        fail($sformatf("setup sampled at pclk edge %0d, expected %0d", pcycle, setup_edge));
    penable = 1'b1;
    error = 1'bx;
    rdata = 'x;
    while (pready !== 1'b1 && pcycle + 1 - setup_edge < APB_EDGES)
        @(negedge pclk);
    if (pready === 1'b1) begin
        error = pslverr;
        rdata = prdata;
    end else begin
        fail($sformatf("no pready within %0d pclk edges of the setup edge", APB_EDGES));
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
endtask

task automatic read_table_address(output logic [31:0] value);
    logic error;
    drive_setup(1'b0, 32'd0);
    finish_transfer(error, value);
    if (error !== 1'b0)
        fail($sformatf("read of TABLE_ADDR ended with pslverr %b", error));
endtask

task automatic write_table_address(input logic [31:0] value);
    logic        error;
    logic [31:0] rdata;
    drive_setup(1'b1, value);
    finish_transfer(error, rdata);
    if (error !== 1'b0)
        fail($sformatf("write of TABLE_ADDR ended with pslverr %b", error));
endtask

// TABLE_ADDR reads back as {21'd0, table, 2'd0, word}
function automatic logic [31:0] address_value(input int index);
    logic [8:0] code;
    code = 9'(index % 511 + 1);
    return {21'd0, code[8:6], 2'd0, code[5:0]};
endfunction

// TRIAL
task automatic run_trial(input int width, input int stop, input real delay_ns, input int edge_index,
                         input logic [31:0] value, output logic error);
    realtime     reset_last_time;
    logic [31:0] rdata;
    logic [31:0] readback;
    int          errors_before;

    errors_before = errors;
    trial_text = $sformatf("trial %0d (reset %0d edges, %s, restart %0.3f ns after L, setup edge %0d)", trials,
                           width, stop_name(stop), delay_ns, edge_index);

    // stop pclk between accesses
    if (stop == STOP_AT_END || stop == STOP_IDLE) begin
        if (stop == STOP_IDLE)
            repeat (2) @(negedge pclk);
        pclk_hold = 1'b1;
        wait (pclk_stopped);
    end

    // core reset of width edges of clk
    @(negedge clk);
    rst_n = 1'b0;
    fork
        begin
            repeat (width) @(negedge clk);
            rst_n = 1'b1;
            reset_last_time = clk_edge_time;
        end
        if (stop == STOP_READY) begin
            // the core's ready level to the bridge, read inside the design
            wait (dut.bus_ready === 1'b0);
            @(posedge pclk);
            pclk_hold = 1'b1;
        end
    join
    if (stop == STOP_READY)
        wait (pclk_stopped);

    if (stop == STOP_LATE) begin
        while ($realtime < reset_last_time + LATE_STOP_NS)
            @(negedge pclk);
        pclk_hold = 1'b1;
        wait (pclk_stopped);
    end

    // restart, with the write set up for edge 1 or 2 after it
    if (edge_index == 1)
        drive_setup(1'b1, value);
    pclk_restart_time = reset_last_time + delay_ns;
    if (pclk_restart_time <= $realtime)
        fail($sformatf("restart at %0.3f ns is already past", pclk_restart_time));
    pclk_hold = 1'b0;
    if (edge_index > 1) begin
        repeat (edge_index - 1) @(negedge pclk);
        drive_setup(1'b1, value);
    end
    finish_transfer(error, rdata);

    // outcome
    trials++;
    if (error === 1'b1)
        refused++;
    else if (error === 1'b0)
        served++;
    if (error === 1'b1 && setup_time - reset_last_time >= RESET_SERVE_NS)
        fail($sformatf("write started %0.3f ns after L ended with pslverr", setup_time - reset_last_time));
    if (error === 1'b0 && rdata !== 32'd0)
        fail($sformatf("prdata %08h with pready on a write", rdata));

    // read-back after the core has settled
    repeat (SETTLE_EDGES) @(negedge pclk);
    read_table_address(readback);
    if (error === 1'b1 && readback !== 32'd0)
        fail($sformatf("write of %08h ended with pslverr but TABLE_ADDR reads %08h", value, readback));
    if (error === 1'b0 && readback !== value)
        fail($sformatf("write of %08h ended normally but TABLE_ADDR reads %08h", value, readback));
    if (errors != errors_before)
        failed_trials++;
endtask

// SWEEP RESULTS
// for each reset length, stop and setup edge: the first and last restart delays at which the write was refused
real refused_first[4][4][4];
real refused_last[4][4][4];
int  trial_count[4][4][4];
int  refused_count[4][4][4];
int  failed_count[4][4][4];

// MAIN
initial begin
    logic [31:0] readback;
    logic        error;
    int          steps;
    realtime     power_on_last_time;
    string       range;

    // power-on resets
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    power_on_last_time = clk_edge_time;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    monitor_on = 1'b1;
    while ($realtime < power_on_last_time + RESET_SERVE_NS)
        @(negedge pclk);
    if (widths < 1 || widths > 3 || setup_edges < 1 || setup_edges > 3 || stop_first < 0 || stop_last > 3
            || delay_step_ns <= 0.0 || delay_first_ns > delay_last_ns) begin
        fail("sweep settings out of range");
        $display("FAIL");
        $fatal(1, "pclk stop bench: sweep settings out of range");
    end

    // initial write and read
    write_table_address(32'h0000_0705);
    read_table_address(readback);
    if (readback !== 32'h0000_0705)
        fail($sformatf("TABLE_ADDR reads %08h after a write of 00000705", readback));

    // restart delay swept finely for each reset length, stop and setup edge
    steps = $rtoi((delay_last_ns - delay_first_ns) / delay_step_ns + 1.0e-6) + 1;
    for (int width = 1; width <= widths; width++)
        for (int stop = stop_first; stop <= stop_last; stop++)
            for (int edge_index = 1; edge_index <= setup_edges; edge_index++) begin
                trial_count[width][stop][edge_index] = 0;
                sweep_reported = 1'b0;
                refused_count[width][stop][edge_index] = 0;
                failed_count[width][stop][edge_index] = 0;
                for (int step = 0; step < steps; step++) begin
                    real delay_ns;
                    int  failed_before;
                    delay_ns = delay_first_ns + step * delay_step_ns;
                    if (stop == STOP_LATE && delay_ns < LATE_START_NS)
                        continue;
                    if (stop == STOP_READY && delay_ns < READY_START_NS)
                        continue;
                    failed_before = failed_trials;
                    trial_count[width][stop][edge_index]++;
                    run_trial(width, stop, delay_ns, edge_index, address_value(trials), error);
                    if (error === 1'b1) begin
                        if (refused_count[width][stop][edge_index] == 0)
                            refused_first[width][stop][edge_index] = delay_ns;
                        refused_last[width][stop][edge_index] = delay_ns;
                        refused_count[width][stop][edge_index]++;
                    end
                    failed_count[width][stop][edge_index] += failed_trials - failed_before;
                end
            end
    trial_text = "end";

    // SUMMARY
    for (int width = 1; width <= widths; width++)
        for (int stop = stop_first; stop <= stop_last; stop++)
            for (int edge_index = 1; edge_index <= setup_edges; edge_index++) begin
                range = "";
                if (refused_count[width][stop][edge_index] > 0)
                    range = $sformatf(" (restart %0.3f to %0.3f ns after L)", refused_first[width][stop][edge_index],
                                      refused_last[width][stop][edge_index]);
                $display("reset %0d edges, %s, setup edge %0d: %0d trials, %0d refused%s, %0d failed", width,
                         stop_name(stop), edge_index, trial_count[width][stop][edge_index],
                         refused_count[width][stop][edge_index], range, failed_count[width][stop][edge_index]);
            end
    $display("summary: clk %0.3f ns, %0d trials, %0d refused, %0d served, %0d failed", period_ns, trials, refused,
             served, failed_trials);
    if (trials == 0 || refused + served != trials)
        fail("trials without a clear outcome");
    if (errors == 0) begin
        $display("PASS");
        $finish;
    end else begin
        $display("FAIL");
        $fatal(1, "pclk stop bench: %0d failed checks", errors);
    end
end

endmodule
