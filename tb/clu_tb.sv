`timescale 1ns / 1ps

module clu_tb;

// REGISTER MAP
localparam logic [11:0] ADDR_ID             = 12'h000;
localparam logic [11:0] ADDR_CTRL           = 12'h004;
localparam logic [11:0] ADDR_STATUS         = 12'h008;
localparam logic [11:0] ADDR_NEIGHBOR_MODE  = 12'h00C;
localparam logic [11:0] ADDR_CNT_ACCEPTED   = 12'h010;
localparam logic [11:0] ADDR_CNT_DROPPED    = 12'h014;
localparam logic [11:0] ADDR_CNT_ABORTED    = 12'h018;
localparam logic [11:0] ADDR_CNT_STRAY      = 12'h01C;
localparam logic [11:0] ADDR_CNT_NOCONV     = 12'h020;
localparam logic [11:0] ADDR_TABLE_ADDR     = 12'h040;
localparam logic [11:0] ADDR_TABLE_CMD      = 12'h044;
localparam logic [11:0] ADDR_STAGE0         = 12'h060;

localparam logic [15:0] ID_NAME             = 16'h434C;

localparam logic [3:0]  STATUS_ABORT        = 4'b0001;
localparam logic [3:0]  STATUS_DROP         = 4'b0010;
localparam logic [3:0]  STATUS_STRAY        = 4'b0100;
localparam logic [3:0]  STATUS_NOCONV       = 4'b1000;

// BOUNDS
localparam int  RECORD_OFFSET       = 104;   // record j in cycle first beat + B + 104 + j
localparam int  REGION_INTERVAL     = 96;
localparam int  RESET_STOP_CYCLES   = 3;     // no record from the third cycle after edge F
localparam real RESET_ERROR_NS      = 60.0;  // waiting access ends with pslverr this long after edge F
localparam real RESET_SERVE_NS      = 100.0; // access served when it starts this long after edge L
localparam int  EVENT_CYCLES        = 8;     // an event shows in its counter within this many cycles
localparam int  APB_EDGES           = 10;    // edges from the starting edge to the end of an access
localparam int  TABLE_EDGES         = 20;    // the same for a table command
localparam int  APB_RESET_EDGES     = 13;    // access on the bus at edge L+3 ends by edge L+13
localparam int  WINDOW_ITERATIONS   = 20;
localparam int  EVEN_TABLE          = 7;     // noise table that the directed regions rewrite
localparam int  TIED_ENERGY         = 1535;  // 0x5FF, every low bit set
localparam int  MID_RESET_WIDTH     = 16;    // rst_n low for this many edges in the mid-traffic reset
localparam int  MID_RESET_STRAYS    = 8;     // beats of the cut region sampled after that reset
localparam real WATCHDOG_NS         = 3.0e6;

// CLOCKS AND RESETS
real    period_ns = 1.176;
real    pclk_ns = 10.0;
logic   clk = 1'b0;
logic   pclk = 1'b0;
logic   rst_n = 1'b0;
logic   presetn = 1'b0;
int     cycle = 0;
int     pcycle = 0;

initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
end

// pclk starts at an odd offset so that its edges drift against clk
initial begin
    #3.37;
    forever #(pclk_ns / 2.0) pclk = ~pclk;
end

always @(posedge clk) cycle <= cycle + 1;
always @(posedge pclk) pcycle <= pcycle + 1;

// DUT
logic          cell_valid = 1'b0;
logic          cell_first = 1'b0;
logic [2:0]    cell_region = 3'd0;
logic [63:0]   cell_data = 64'd0;
wire           rec_valid;
wire           rec_last;
wire [127:0]   rec_data;
logic          psel = 1'b0;
logic          penable = 1'b0;
logic          pwrite = 1'b0;
logic [11:0]   paddr = 12'd0;
logic [31:0]   pwdata = 32'd0;
wire  [31:0]   prdata;
wire           pready;
wire           pslverr;
logic          scan_en = 1'b0;
logic [15:0]   scan_in = 16'd0;
wire  [15:0]   scan_out;

clu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cell_valid  (cell_valid),
    .cell_first  (cell_first),
    .cell_region (cell_region),
    .cell_data   (cell_data),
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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
);

// POWER WINDOW
// Sign-off power counts from the first beat of the run to its last record, leaving out the table load.
realtime traffic_start_ns = -1.0;
realtime traffic_end_ns = -1.0;

always @(posedge clk) begin
    if (cell_valid === 1'b1 && traffic_start_ns < 0.0)
        traffic_start_ns = $realtime;
    if (rec_valid === 1'b1)
        traffic_end_ns = $realtime;
end

// ERROR REPORTING
string test_name = "";
int    errors = 0;

function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
endfunction

// Both edges of the region traffic, for the power window
function automatic void print_traffic_window();
    if (traffic_start_ns < 0.0 || traffic_end_ns <= traffic_start_ns)
        fail($sformatf("no region traffic seen (%0.3f to %0.3f ns)", traffic_start_ns, traffic_end_ns));
    $display("FIGURE traffic_start_ns %0.3f", traffic_start_ns);
    $display("FIGURE traffic_end_ns %0.3f", traffic_end_ns);
endfunction

always @(errors) begin
    if (errors >= 25) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $error("clu_tb: %0d errors", errors);
        $finish;
    end
end

// The format is one literal, because the simulator takes a concatenated format for a number to print
function automatic string record_text(logic [127:0] data);
    return $sformatf("label %0d region %0d seed eta %0d phi %0d count %0d energy %0d eta_sum %0d phi_sum %0d conv %0d iter %0d high %0h",
                     data[101:98], data[104:102], data[97:95], data[94:90], data[89:81],
                     $signed(data[80:59]), $signed(data[58:33]), $signed(data[32:6]), data[5], data[4:0],
                     data[127:105]);
endfunction

initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    $display("BENCH FAIL %s: watchdog", test_name);
    $error("clu_tb: watchdog");
    $finish;
end

// CELL STREAM DRIVER
typedef struct {
    int          cyc;
    logic        valid;
    logic        first;
    logic [2:0]  region;
    logic [63:0] data;
} beat_t;

beat_t  beat_queue[$];
beat_t  beat_now;

// Beats are driven at the falling edge of their cycle, and idle cycles carry random values
always @(negedge clk) begin
    while (beat_queue.size() != 0 && beat_queue[0].cyc < cycle) begin
        fail($sformatf("beat for cycle %0d was scheduled too late", beat_queue[0].cyc));
        void'(beat_queue.pop_front());
    end
    if (beat_queue.size() != 0 && beat_queue[0].cyc == cycle) begin
        beat_now = beat_queue.pop_front();
        cell_valid = beat_now.valid;
        cell_first = beat_now.first;
        cell_region = beat_now.region;
        cell_data = beat_now.data;
    end else begin
        cell_valid = 1'b0;
        cell_first = 1'($urandom);
        cell_region = 3'($urandom);
        cell_data = {$urandom, $urandom};
    end
end

function automatic void push_beat(int at, logic valid, logic first, logic [2:0] region, logic [63:0] data);
    beat_t b;
    if (beat_queue.size() != 0 && beat_queue[$].cyc >= at)
        fail($sformatf("beat schedule out of order at cycle %0d", at));
    b.cyc = at;
    b.valid = valid;
    b.first = first;
    b.region = region;
    b.data = data;
    beat_queue.push_back(b);
endfunction

function automatic void cut_stream(int from);
    while (beat_queue.size() != 0 && beat_queue[$].cyc >= from)
        void'(beat_queue.pop_back());
endfunction

// RECORD MONITOR
typedef struct {
    int           cyc;
    logic [127:0] data;
    logic         last;
    int           origin;
} record_t;

record_t expect_queue[$];
bit      monitor_on = 1'b0;
int      records_seen = 0;
int      records_matched = 0;
int      latency_worst = -1;
bit      idle_dirty = 1'b0;

function automatic void expect_record(int at, logic [127:0] data, logic last, int origin);
    record_t r;
    int      position;
    r.cyc = at;
    r.data = data;
    r.last = last;
    r.origin = origin;
    position = expect_queue.size();
    while (position > 0 && expect_queue[position - 1].cyc > at)
        position--;
    if (position > 0 && expect_queue[position - 1].cyc == at)
        fail($sformatf("two records expected in cycle %0d", at));
    expect_queue.insert(position, r);
endfunction

// A core reset whose edge F ends cycle from loses every record after cycle from + 2
function automatic void forget_records(int from);
    for (int i = expect_queue.size() - 1; i >= 0; i--)
        if (expect_queue[i].cyc >= from + RESET_STOP_CYCLES)
            expect_queue.delete(i);
endfunction

always @(negedge clk) begin
    if (monitor_on) begin
        if ($isunknown(rec_valid) || $isunknown(rec_last))
            fail($sformatf("rec_valid %b rec_last %b unknown", rec_valid, rec_last));
        while (expect_queue.size() != 0 && expect_queue[0].cyc < cycle) begin
            fail($sformatf("missing record for cycle %0d: %s last %0d", expect_queue[0].cyc,
                           record_text(expect_queue[0].data), expect_queue[0].last));
            void'(expect_queue.pop_front());
        end
        // reported once for each stretch of idle cycles
        if (rec_valid === 1'b0 && (rec_last !== 1'b0 || rec_data !== 128'd0)) begin
            if (!idle_dirty)
                fail($sformatf("rec_last %b rec_data %h while rec_valid is 0", rec_last, rec_data));
            idle_dirty = 1'b1;
        end else begin
            idle_dirty = 1'b0;
        end
        if (rec_valid === 1'b1) begin
            records_seen++;
            if (expect_queue.size() != 0 && expect_queue[0].cyc == cycle) begin
                if (rec_data !== expect_queue[0].data || rec_last !== expect_queue[0].last) begin
                    fail($sformatf("record mismatch\n    expected %032h last %0d: %s\n    seen     %032h last %0d: %s",
                                   expect_queue[0].data, expect_queue[0].last, record_text(expect_queue[0].data),
                                   rec_data, rec_last, record_text(rec_data)));
                end else begin
                    records_matched++;
                    if (rec_last && expect_queue[0].origin >= 0 && cycle - expect_queue[0].origin > latency_worst)
                        latency_worst = cycle - expect_queue[0].origin;
                end
                void'(expect_queue.pop_front());
            end else begin
                fail($sformatf("unexpected record %032h last %0d: %s", rec_data, rec_last, record_text(rec_data)));
            end
        end
    end
end

task automatic drain_records();
    while (expect_queue.size() != 0)
        @(negedge clk);
    repeat (40) @(negedge clk);
endtask

// MEMORY STROBES
// Every access of every macro must have a cause that the documents give: a classifier read of the beat that
// was on the pins TABLE_READ_DELAY cycles before, a table command in flight on that table and word, an energy
// write of a beat, or the summer's read of a region at its fixed cycle.
localparam int TABLE_READ_DELAY    = 3;     // beat in cycle c, its table word read at the edge ending c + 3
localparam int ENERGY_WRITE_DELAY  = 4;     // beat in cycle c, written at the edge ending c + 4
localparam int ENERGY_READ_DELAY   = 34;    // beat b of a region from cycle s, read at the edge ending s + B + 34 + b
localparam int PIN_HISTORY         = 512;

int pin_beat[PIN_HISTORY];                  // beat index in its run from a first beat, -1 outside one
int pin_region[PIN_HISTORY];
int frame_beat = -1;
int frame_region = 0;

always @(posedge clk) begin
    if (cell_valid === 1'b1 && cell_first === 1'b1) begin
        frame_beat = 0;
        frame_region = int'(cell_region);
    end else if (cell_valid === 1'b1 && frame_beat >= 0 && frame_beat < beats_per_region - 1) begin
        frame_beat++;
    end else begin
        frame_beat = -1;
    end
    pin_beat[cycle % PIN_HISTORY] = frame_beat;
    pin_region[cycle % PIN_HISTORY] = frame_region;
end

function automatic int beat_at(int at, int table_index);
    if (at < 0 || at <= cycle - PIN_HISTORY)
        return -1;
    if (table_index >= 0 && pin_region[at % PIN_HISTORY] != table_index)
        return -1;
    return pin_beat[at % PIN_HISTORY];
endfunction

function automatic string direction(bit write);
    if (write)
        return "write";
    return "read";
endfunction

// Table command in flight, and TABLE_ADDR as the core holds it
bit table_command_open = 1'b0;
bit table_command_write;
int table_command_table;
int table_command_word;
int table_command_accesses;
int table_address_now = 0;
int table_commands_seen = 0;

function automatic void table_command_begin(input logic [11:0] addr, input logic [31:0] wdata);
    if (addr[11:2] != ADDR_TABLE_CMD[11:2] || (wdata != 32'd1 && wdata != 32'd2))
        return;
    table_command_open = 1'b1;
    table_command_write = wdata == 32'd1;
    table_command_table = (table_address_now >> 8) & 7;
    table_command_word = table_address_now & 63;
    table_command_accesses = 0;
    table_commands_seen++;
endfunction

// A command that ends with pslverr or is abandoned is not carried out, so it wrote nothing
function automatic void table_command_end(input bit served);
    if (!table_command_open)
        return;
    table_command_open = 1'b0;
    if (!monitor_on)
        return;
    if (served && table_command_accesses == 0)
        fail($sformatf("table %s command on table %0d word %0d ended without a macro access",
                       direction(table_command_write), table_command_table, table_command_word));
    if (!served && table_command_write && table_command_accesses != 0)
        fail($sformatf("table write command on table %0d word %0d was not served, yet wrote the macro",
                       table_command_table, table_command_word));
endfunction

int last_table_read[8];                     // cycle of the last classifier read of each table
int last_table_word[8];
int energy_owner[2][128];                   // first cycle of the region that last wrote each word
int energy_region_start[2];
int energy_region_half[2];
int memory_accesses = 0;

initial begin
    foreach (last_table_read[t])
        last_table_read[t] = -10;
    foreach (energy_owner[m, a])
        energy_owner[m][a] = -1;
    energy_region_start = '{-1, -1};
end

function automatic void check_access(clu_tb_probes::access_t access);
    string name;
    int    beat;
    memory_accesses++;
    if (access.memory < 8)
        name = $sformatf("noise table %0d", access.memory);
    else
        name = $sformatf("energy memory %0d", access.memory - 8);
    if (access.unknown) begin
        fail($sformatf("%s: strobe or address unknown at the edge ending cycle %0d", name, access.cyc));
        return;
    end

    // noise tables
    if (access.memory < 8) begin
        int t;
        t = access.memory;
        beat = beat_at(access.cyc - TABLE_READ_DELAY, t);
        if (!access.write && beat >= 0 && beat == access.address) begin
            last_table_read[t] = access.cyc;
            last_table_word[t] = beat;
            return;
        end
        if (access.write && last_table_read[t] == access.cyc - 1 && last_table_word[t] < beats_per_region - 1
            && beat == last_table_word[t] + 1)
            fail($sformatf("%s written in cycle %0d, inside the classification of a region", name, access.cyc));
        if (table_command_open && table_command_table == t && table_command_word == access.address
            && table_command_write == access.write && !(access.write && table_command_accesses != 0)) begin
            table_command_accesses++;
            return;
        end
        fail($sformatf("%s %s of word %0d at the edge ending cycle %0d has no cause", name,
                       direction(access.write), access.address, access.cyc));
        return;
    end

    // energy memories
    begin
        int m;
        int start;
        m = access.memory - 8;
        if (access.write) begin
            beat = beat_at(access.cyc - ENERGY_WRITE_DELAY, -1);
            if (beat < 0 || beat != access.address % 64) begin
                fail($sformatf("%s write of word %0d at the edge ending cycle %0d has no beat", name,
                               access.address, access.cyc));
                return;
            end
            start = access.cyc - ENERGY_WRITE_DELAY - beat;
            if (energy_region_start[m] == start && energy_region_half[m] != access.address / 64)
                fail($sformatf("%s: one region written to both halves", name));
            energy_region_start[m] = start;
            energy_region_half[m] = access.address / 64;
            energy_owner[m][access.address] = start;
        end else begin
            start = energy_owner[m][access.address];
            if (start < 0 || access.cyc != start + beats_per_region + ENERGY_READ_DELAY + access.address % 64)
                fail($sformatf("%s read of word %0d at the edge ending cycle %0d is not the summer's read of %s",
                               name, access.address, access.cyc,
                               start < 0 ? "any region" : $sformatf("the region from cycle %0d", start)));
        end
    end
endfunction

always @(negedge clk) begin
    clu_tb_probes::cycle_now = cycle;
    while (clu_tb_probes::accesses.size() != 0) begin
        clu_tb_probes::access_t access;
        access = clu_tb_probes::accesses.pop_front();
        if (monitor_on)
            check_access(access);
    end
end

// TILE CLOCKS
// For a region from cycle s, the label gate of every tile pulses for the class writes of its two beats, the
// four rank-load cycles and the window iterations that run, and then not again before the next region's
// class writes, which start in cycle s + 102. The first revision runs all 20 iterations. The second closes
// the gates from the cycle after all-clear, so only iterations 1 to q + 1 run when iteration q is the first
// that changed nothing. The snapshot gates pulse once, at the snapshot in cycle s + B + 33.
localparam int CLASS_WRITE_DELAY   = 6;     // beat in cycle c, class write at the edge ending c + 6
localparam int WINDOW_DELAY        = 11;    // iteration i at the edge ending s + B + 11 + i

typedef struct {
    int start;
    int quiet;
    int clocked;
    int stage;
    int counts[64];
} gate_frame_t;

gate_frame_t gate_frames[$];
int          gate_regions_checked = 0;
bit          gate_probes = 1'b0;

function automatic bit second_revision();
    return id_value[15:8] == 8'h02;
endfunction

// quiet: first window iteration that changed nothing, 0 when none did
function automatic void expect_gates(int start, int quiet);
    gate_frame_t frame;
    if (!gate_probes)
        return;
    if (start + CLASS_WRITE_DELAY <= cycle) begin
        fail($sformatf("clock gate check for the region from cycle %0d was set up too late", start));
        return;
    end
    frame.start = start;
    frame.quiet = quiet;
    frame.clocked = (second_revision() && quiet > 0 && quiet < WINDOW_ITERATIONS) ? quiet + 1 : WINDOW_ITERATIONS;
    frame.stage = 0;
    gate_frames.push_back(frame);
endfunction

function automatic string gate_name(int g);
    if (g < 32)
        return "label";
    return "snapshot";
endfunction

function automatic void check_gate_pulses(input int i, input int tile_pulses, input int snapshot_pulses,
                                          input string what);
    for (int g = 0; g < 64; g++) begin
        int expected;
        int pulses;
        if (g % 32 >= 4 * eta_rows)
            continue;
        expected = g < 32 ? tile_pulses : snapshot_pulses;
        pulses = clu_tb_probes::gate_pulses[g] - gate_frames[i].counts[g];
        if (pulses != expected)
            fail($sformatf("%s gate of tile %0d pulsed %0d times %s of the region from cycle %0d, expected %0d (quiet %0d)",
                           gate_name(g), g % 32, pulses, what, gate_frames[i].start, expected, gate_frames[i].quiet));
        gate_frames[i].counts[g] = clu_tb_probes::gate_pulses[g];
    end
endfunction

always @(negedge clk) begin
    for (int i = 0; i < gate_frames.size(); i++) begin
        if (gate_frames[i].stage == 0 && cycle == gate_frames[i].start + CLASS_WRITE_DELAY) begin
            gate_frames[i].counts = clu_tb_probes::gate_pulses;
            gate_frames[i].stage = 1;
        end else if (gate_frames[i].stage == 1
                     && cycle == gate_frames[i].start + beats_per_region + WINDOW_DELAY + gate_frames[i].clocked + 1) begin
            check_gate_pulses(i, 6 + gate_frames[i].clocked, 0, "up to its last clocked iteration");
            gate_frames[i].stage = 2;
        end else if (gate_frames[i].stage == 2 && cycle == gate_frames[i].start + REGION_INTERVAL + CLASS_WRITE_DELAY) begin
            check_gate_pulses(i, 0, 1, "after its last clocked iteration");
            gate_frames[i].stage = 3;
            gate_regions_checked++;
        end
    end
    while (gate_frames.size() != 0 && gate_frames[0].stage == 3)
        void'(gate_frames.pop_front());
end

// The label gates open in every cycle of core reset, so that the synchronous reset reaches the changed flags.
// rst_n low at a rising edge holds the core in reset from two edges on, and each label gate pulses at the
// second. The probes report their gates at time zero, so this also covers the first reset.
bit [2:0] rst_n_edges = 3'b111;     // rst_n at the last three rising edges, the latest in bit 0
int       reset_gate_base[32];
int       reset_gate_misses[32] = '{default: 0};
int       reset_gate_cycles = 0;

always @(posedge clk)
    rst_n_edges <= {rst_n_edges[1:0], rst_n};

always @(negedge clk) begin
    if (rst_n_edges[2] == 1'b0)
        reset_gate_cycles++;
    for (int g = 0; g < 32; g++) begin
        if (rst_n_edges[2] == 1'b0 && clu_tb_probes::gates_found[g] != 0
            && clu_tb_probes::gate_pulses[g] - reset_gate_base[g] != 1)
            reset_gate_misses[g]++;
        reset_gate_base[g] = clu_tb_probes::gate_pulses[g];
    end
end

// APB MASTER
bit      apb_check_on = 1'b0;
int      apb_serial = 0;
int      apb_abort_serial = -1;
realtime apb_end_time = -1.0;
int      apb_accesses = 0;
int      apb_start_edge = -1;          // edge that samples the setup phase
realtime apb_start_edge_time = -1.0;
realtime apb_end_edge_time = -1.0;     // edge that completes the transfer

int          apb_reset_first = -100;   // edges F and L of the last APB reset
int          apb_reset_last = -100;
bit          apb_in_reset = 1'b0;
bit          prdata_zero = 1'b0;        // no transfer has ended since an APB reset
logic [31:0] prdata_last = 32'd0;

// Bus rules at every pclk edge once the APB reset has acted
always @(posedge pclk) begin
    if (presetn === 1'b0) begin
        if (!apb_in_reset)
            apb_reset_first = pcycle + 1;
        apb_reset_last = pcycle + 1;
        apb_in_reset = 1'b1;
    end else begin
        apb_in_reset = 1'b0;
    end
    if (apb_check_on) begin
        if ($isunknown(pready) || $isunknown(pslverr))
            fail($sformatf("pready %b pslverr %b unknown", pready, pslverr));
        if (pready === 1'b1 && !(psel === 1'b1 && penable === 1'b1))
            fail("pready outside an access phase");
        if (pready === 1'b0 && pslverr !== 1'b0)
            fail("pslverr without pready");
    end
end

// Outputs as they stand after each edge
always @(negedge pclk) begin
    if (apb_check_on) begin
        if (pcycle >= apb_reset_first + 2 && pcycle <= apb_reset_last + 2 && pready !== 1'b0)
            fail("pready during the APB reset");
        if (pcycle >= apb_reset_first + 2 && pcycle <= apb_reset_last + 2)
            prdata_zero = 1'b1;
        if (pready === 1'b1)
            prdata_zero = 1'b0;
        if (prdata_zero && prdata !== 32'd0)
            fail($sformatf("prdata %08h after the APB reset", prdata));
        if (pready !== 1'b1 && prdata !== prdata_last && !(pcycle == apb_reset_first + 2 && prdata === 32'd0))
            fail($sformatf("prdata moved from %08h to %08h between transfers", prdata_last, prdata));
    end
    prdata_last = prdata;
end

// One transfer from a pclk falling edge; done is 0 when it ran past its bound of edges or was aborted
task automatic apb_transfer_body(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit done,
                            output int end_pcycle, input int limit, input bit aligned);
    int serial;
    done = 1'b0;
    error = 1'b0;
    rdata = 'x;
    end_pcycle = -1;
    if (!aligned && $realtime != apb_end_time)
        @(negedge pclk);
    apb_serial++;
    serial = apb_serial;
    apb_accesses++;

    // setup
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : $urandom;
    apb_start_edge = pcycle + 1;
    apb_start_edge_time = $realtime + pclk_ns / 2.0;
    if (write)
        table_command_begin(addr, wdata);
    @(negedge pclk);
    if (apb_abort_serial == serial) begin
        table_command_end(1'b0);
        return;
    end

    // access
    penable = 1'b1;
    while (pready !== 1'b1) begin
        if (pcycle + 1 - apb_start_edge >= limit) begin
            fail($sformatf("APB %s of %03h did not end within %0d edges of its start", write ? "write" : "read",
                           addr, limit));
            psel = 1'b0;
            penable = 1'b0;
            apb_end_time = $realtime;
            table_command_end(1'b0);
            return;
        end
        @(negedge pclk);
        if (apb_abort_serial == serial) begin
            table_command_end(1'b0);
            return;
        end
    end
    rdata = prdata;
    error = pslverr;
    table_command_end(write && pslverr === 1'b0);
    if (write && pslverr === 1'b0 && addr[11:2] == ADDR_TABLE_ADDR[11:2])
        table_address_now = int'(wdata & 32'h0000_073F);
    end_pcycle = pcycle + 1;
    apb_end_edge_time = $realtime + pclk_ns / 2.0;
    if (!write && $isunknown(prdata) && pslverr === 1'b0)
        fail($sformatf("prdata %h unknown on a read of %03h", prdata, addr));
    if (write && prdata !== 32'd0)
        fail($sformatf("prdata %08h with pready on a write to %03h", prdata, addr));

    // completion edge, then idle or the next setup
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
    apb_end_time = $realtime;
    done = 1'b1;
endtask

// Transfers run in one process, so that the bus sequence exists once however many callers there are
bit          request_pending = 1'b0;
bit          request_write;
logic [11:0] request_addr;
logic [31:0] request_wdata;
int          request_limit;
bit          request_aligned;
logic [31:0] response_rdata;
logic        response_error;
bit          response_done;
int          response_end_pcycle;

always begin
    wait (request_pending);
    apb_transfer_body(request_write, request_addr, request_wdata, response_rdata, response_error, response_done,
                      response_end_pcycle, request_limit, request_aligned);
    request_pending = 1'b0;
end

task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit done,
                            output int end_pcycle, input int limit, input bit aligned);
    if (request_pending)
        fail("APB transfer requested while another was pending");
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_limit = limit;
    request_aligned = aligned;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_rdata;
    error = response_error;
    done = response_done;
    end_pcycle = response_end_pcycle;
endtask

task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    int          end_pcycle;
    apb_transfer(1'b1, addr, data, rdata, error, done, end_pcycle, APB_EDGES, 1'b0);
    if (done && error !== 1'b0)
        fail($sformatf("APB write of %08h to %03h ended with pslverr", data, addr));
endtask

task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    logic        error;
    bit          done;
    int          end_pcycle;
    apb_transfer(1'b0, addr, 32'd0, data, error, done, end_pcycle, APB_EDGES, 1'b0);
    if (done && error !== 1'b0)
        fail($sformatf("APB read of %03h ended with pslverr", addr));
endtask

task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
        fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, addr, expected));
endtask

task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    int          end_pcycle;
    apb_transfer(write, addr, wdata, rdata, error, done, end_pcycle, APB_EDGES, 1'b0);
    if (done && error !== 1'b1)
        fail($sformatf("APB %s of unmapped %03h ended without pslverr", write ? "write" : "read", addr));
    if (done && !write && rdata !== 32'd0)
        fail($sformatf("APB read of unmapped %03h returned %08h, expected 0", addr, rdata));
endtask

// Background transfer, for accesses that wait while something else happens
bit          background_done = 1'b0;
bit          background_finished = 1'b0;
logic        background_error;
logic [31:0] background_rdata;
int          background_setup = -1;
realtime     background_end_time = -1.0;

task automatic start_background(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int limit);
    background_finished = 1'b0;
    background_done = 1'b0;
    background_setup = -1;
    fork
        begin
            logic [31:0] rdata;
            logic        error;
            bit          done;
            int          end_pcycle;
            if ($realtime != apb_end_time)
                @(negedge pclk);
            background_setup = pcycle;
            apb_transfer(write, addr, wdata, rdata, error, done, end_pcycle, limit, 1'b1);
            background_rdata = rdata;
            background_error = error;
            background_done = done;
            background_end_time = apb_end_edge_time;
            background_finished = 1'b1;
        end
    join_none
endtask

// COUNTERS AND STATUS
logic [31:0] counts[6];   // accepted, dropped, aborted, stray, noconv, status

task automatic read_counts();
    apb_read(ADDR_CNT_ACCEPTED, counts[0]);
    apb_read(ADDR_CNT_DROPPED, counts[1]);
    apb_read(ADDR_CNT_ABORTED, counts[2]);
    apb_read(ADDR_CNT_STRAY, counts[3]);
    apb_read(ADDR_CNT_NOCONV, counts[4]);
    apb_read(ADDR_STATUS, counts[5]);
endtask

task automatic check_counts(input logic [31:0] expected[6], input string what);
    string names[6] = '{"CNT_ACCEPTED", "CNT_DROPPED", "CNT_ABORTED", "CNT_STRAY", "CNT_NOCONV", "STATUS"};
    read_counts();
    for (int i = 0; i < 6; i++)
        if (counts[i] !== expected[i])
            fail($sformatf("%s: %s is %0d (%h), expected %0d (%h)", what, names[i], counts[i], counts[i],
                           expected[i], expected[i]));
endtask

// Expected counters move by the given amounts; STATUS gains the given bits
task automatic check_count_steps(input logic [31:0] previous[6], input int accepted, input int dropped,
                                 input int aborted, input int stray, input int noconv, input logic [3:0] status_set,
                                 input string what);
    logic [31:0] expected[6];
    expected[0] = previous[0] + accepted;
    expected[1] = previous[1] + dropped;
    expected[2] = previous[2] + aborted;
    expected[3] = previous[3] + stray;
    expected[4] = previous[4] + noconv;
    expected[5] = previous[5] | {28'd0, status_set};
    check_counts(expected, what);
endtask

// Counts since a core reset, where STATUS holds exactly the bits of the errors counted
task automatic check_counts_since_reset(input int accepted, input int dropped, input int aborted, input int stray,
                                        input int noconv, input string what);
    logic [31:0] expected[6];
    logic [3:0]  status;
    status = 4'd0;
    if (aborted != 0)
        status |= STATUS_ABORT;
    if (dropped != 0)
        status |= STATUS_DROP;
    if (stray != 0)
        status |= STATUS_STRAY;
    if (noconv != 0)
        status |= STATUS_NOCONV;
    expected = '{32'(accepted), 32'(dropped), 32'(aborted), 32'(stray), 32'(noconv), {28'd0, status}};
    check_counts(expected, what);
endtask

// NOISE TABLES
logic [255:0] table_shadow[8][64];
bit           table_loaded[8][64];
logic [31:0]  stage_shadow[8];
logic [31:0]  table_addr_shadow;

function automatic void forget_stage();
    for (int i = 0; i < 8; i++)
        stage_shadow[i] = 32'd0;
    table_addr_shadow = 32'd0;
    table_address_now = 0;
endfunction

task automatic stage_word(input logic [255:0] value);
    for (int i = 0; i < 8; i++) begin
        if (stage_shadow[i] !== value[32*i +: 32]) begin
            apb_write(ADDR_STAGE0 + 12'(4 * i), value[32*i +: 32]);
            stage_shadow[i] = value[32*i +: 32];
        end
    end
endtask

task automatic select_word(input int table_index, input int word);
    logic [31:0] value;
    value = {21'd0, 3'(table_index), 2'd0, 6'(word)};
    if (value !== table_addr_shadow) begin
        apb_write(ADDR_TABLE_ADDR, value);
        table_addr_shadow = value;
    end
endtask

task automatic write_table_word(input int table_index, input int word, input logic [255:0] value);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    int          end_pcycle;
    stage_word(value);
    select_word(table_index, word);
    apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd1, rdata, error, done, end_pcycle, TABLE_EDGES, 1'b0);
    if (done && error !== 1'b0)
        fail($sformatf("table write command for table %0d word %0d ended with pslverr", table_index, word));
    table_shadow[table_index][word] = value;
    table_loaded[table_index][word] = 1'b1;
endtask

task automatic read_table_word(input int table_index, input int word, output logic [255:0] value);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    int          end_pcycle;
    select_word(table_index, word);
    apb_transfer(1'b1, ADDR_TABLE_CMD, 32'd2, rdata, error, done, end_pcycle, TABLE_EDGES, 1'b0);
    if (done && error !== 1'b0)
        fail($sformatf("table read command for table %0d word %0d ended with pslverr", table_index, word));
    for (int i = 0; i < 8; i++) begin
        apb_read(ADDR_STAGE0 + 12'(4 * i), rdata);
        value[32*i +: 32] = rdata;
        stage_shadow[i] = rdata;
    end
endtask

task automatic check_table_word(input int table_index, input int word, input string what);
    logic [255:0] value;
    read_table_word(table_index, word, value);
    if (value !== table_shadow[table_index][word])
        fail($sformatf("%s: table %0d word %0d reads %064h, expected %064h", what, table_index, word,
                       value, table_shadow[table_index][word]));
endtask

// CASE FILES
logic [31:0]  case_config[0:15];
logic [71:0]  case_beats[0:8191];
logic [255:0] case_values[0:63];
logic [31:0]  case_noise[0:511];
logic [79:0]  case_settings[0:63];
logic [163:0] case_records[0:1023];
logic [31:0]  case_counters[0:5];
string        case_name = "";
logic [31:0]  id_value = 32'd0;
int           eta_rows = 8;
int           beats_per_region = 64;

// Regions found in the case: first line, table, mode and records
int region_line[$];
int region_table[$];
int region_mode[$];
int region_enabled[$];
int region_first_record[$];
int region_records[$];
bit region_clean[$];

// The late change fills the iteration field, and its revision has its own expected records
function automatic string records_file();
    return id_value[15:8] == 8'h02 ? "records_eco.hex" : "records.hex";
endfunction

function automatic string case_file(string name);
    return $sformatf("tests/cases/%s/%s", case_name, name);
endfunction

task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
        fail($sformatf("case file %s is missing", path));
        $display("BENCH FAIL %s: cannot run without %s", test_name, path);
        $error("clu_tb: missing %s", path);
        $finish;
    end
    $fclose(handle);
endtask

task automatic load_case(input string name);
    int mode;
    int enabled;
    int setting;
    case_name = name;
    foreach (case_config[i]) case_config[i] = 32'd0;
    foreach (case_beats[i]) case_beats[i] = 72'd0;
    foreach (case_records[i]) case_records[i] = 164'd0;
    foreach (case_settings[i]) case_settings[i] = 80'd0;
    require_file(case_file("config.hex"));
    require_file(case_file("beats.hex"));
    require_file(case_file("noise.hex"));
    require_file(case_file("noise_values.hex"));
    require_file(case_file(records_file()));
    require_file(case_file("settings.hex"));
    require_file(case_file("counters.hex"));
    $readmemh(case_file("config.hex"), case_config);
    $readmemh(case_file("beats.hex"), case_beats);
    $readmemh(case_file("noise.hex"), case_noise);
    $readmemh(case_file("noise_values.hex"), case_values);
    $readmemh(case_file(records_file()), case_records);
    $readmemh(case_file("settings.hex"), case_settings);
    $readmemh(case_file("counters.hex"), case_counters);
    if (case_config[0] != 32'(eta_rows))
        fail($sformatf("case %s is for %0d eta rows, the design has %0d", name, case_config[0], eta_rows));
    if (case_config[3] > 8192 || case_config[4] > 1024 || case_config[5] > 512 || case_config[6] > 64
        || case_config[7] > 64)
        fail($sformatf("case %s exceeds the bench's memories", name));

    // find regions and hand each record to the last region that started early enough
    region_line.delete();
    region_table.delete();
    region_mode.delete();
    region_enabled.delete();
    region_first_record.delete();
    region_records.delete();
    region_clean.delete();
    mode = int'(case_config[1][1:0]);
    enabled = int'(case_config[2][0]);
    setting = 0;
    for (int n = 0; n < int'(case_config[3]); n++) begin
        while (setting < int'(case_config[7]) && int'(case_settings[setting][79:48]) < n) begin
            if (case_settings[setting][43:32] == ADDR_NEIGHBOR_MODE)
                mode = int'(case_settings[setting][1:0]);
            if (case_settings[setting][43:32] == ADDR_CTRL)
                enabled = int'(case_settings[setting][0]);
            setting++;
        end
        if (case_beats[n][68] && case_beats[n][67]) begin
            bit clean;
            clean = (n + beats_per_region <= int'(case_config[3]));
            for (int b = 1; b < beats_per_region && clean; b++)
                if (!case_beats[n + b][68] || case_beats[n + b][67])
                    clean = 1'b0;
            if (n + beats_per_region < int'(case_config[3]) && case_beats[n + beats_per_region][68]
                && !case_beats[n + beats_per_region][67])
                clean = 1'b0;
            region_line.push_back(n);
            region_table.push_back(int'(case_beats[n][66:64]));
            region_mode.push_back(mode);
            region_enabled.push_back(enabled);
            region_first_record.push_back(-1);
            region_records.push_back(0);
            region_clean.push_back(clean);
        end
    end
    for (int r = 0; r < int'(case_config[4]); r++) begin
        int at;
        int owner;
        at = int'(case_records[r][163:132]);
        owner = -1;
        foreach (region_line[i])
            if (region_line[i] + beats_per_region + RECORD_OFFSET <= at)
                owner = i;
        if (owner < 0 || at != region_line[owner] + beats_per_region + RECORD_OFFSET + region_records[owner]) begin
            fail($sformatf("case %s record %0d in cycle %0d fits no region", name, r, at));
        end else begin
            if (region_records[owner] == 0)
                region_first_record[owner] = r;
            region_records[owner]++;
        end
    end
    $display("case %s: %0d lines, %0d regions, %0d records, %0d table entries, %0d settings", name,
             case_config[3], region_line.size(), case_config[4], case_config[5], case_config[7]);
endtask

// Only the entries of the tables in the mask are written
task automatic load_tables(input logic [7:0] table_mask);
    for (int e = 0; e < int'(case_config[5]); e++) begin
        int value_index;
        int table_index;
        int word;
        value_index = int'(case_noise[e][31:16]);
        table_index = int'(case_noise[e][10:8]);
        word = int'(case_noise[e][5:0]);
        if (table_mask[table_index])
            write_table_word(table_index, word, case_values[value_index]);
    end
endtask

function automatic logic [7:0] tables_of(int regions[$]);
    logic [7:0] mask;
    mask = 8'd0;
    foreach (regions[i])
        mask[region_table[regions[i]]] = 1'b1;
    return mask;
endfunction

// Replays region r of the loaded case with its first beat in cycle start
function automatic void replay_region(int r, int start, bit with_records);
    int line;
    line = region_line[r];
    for (int b = 0; b < beats_per_region; b++)
        push_beat(start + b, case_beats[line + b][68], case_beats[line + b][67], case_beats[line + b][66:64],
                  case_beats[line + b][63:0]);
    if (with_records)
        for (int j = 0; j < region_records[r]; j++) begin
            logic [163:0] rec;
            rec = case_records[region_first_record[r] + j];
            expect_record(start + int'(rec[163:132]) - line, rec[127:0], rec[128], start);
        end
endfunction

function automatic void replay_beats(int r, int start, int from_beat, int to_beat);
    int line;
    line = region_line[r];
    for (int b = from_beat; b <= to_beat; b++)
        push_beat(start + b - from_beat, case_beats[line + b][68], case_beats[line + b][67],
                  case_beats[line + b][66:64], case_beats[line + b][63:0]);
endfunction

// Usable regions: complete, enabled, with records
function automatic int pick_region(int skip, int table_index, int mode);
    int found;
    found = 0;
    foreach (region_line[i]) begin
        if (region_clean[i] && region_enabled[i] == 1 && region_records[i] > 0
            && (table_index < 0 || region_table[i] == table_index) && (mode < 0 || region_mode[i] == mode)) begin
            if (found == skip)
                return i;
            found++;
        end
    end
    return -1;
endfunction

// Word of the case's tables, all ones when the case never writes it
function automatic logic [255:0] case_table_word(int table_index, int word);
    for (int e = 0; e < int'(case_config[5]); e++)
        if (int'(case_noise[e][10:8]) == table_index && int'(case_noise[e][5:0]) == word)
            return case_values[6'(case_noise[e][31:16])];
    return {256{1'b1}};
endfunction

// Seed test of the classification, used only to choose a word that matters
function automatic int last_seed_word(int r);
    int line;
    int word;
    line = region_line[r];
    word = -1;
    for (int b = 0; b < beats_per_region; b++)
        for (int k = 0; k < 4; k++) begin
            logic [15:0]  lane;
            logic [15:0]  sigma;
            logic signed [13:0] energy;
            lane = case_beats[line + b][16*k +: 16];
            energy = lane[13:0];
            sigma = case_table_word(region_table[r], b)[64*k + 16*lane[15:14] +: 16];
            if (energy > 0 && 32'(energy) > 4 * 32'(sigma))
                word = b;
        end
    return word;
endfunction

// First window iteration that changed nothing, from the iteration field of the second revision's records. A
// region without a record has no seed, so its first iteration changes nothing.
function automatic int region_quiet(int r);
    if (region_records[r] == 0)
        return 1;
    return int'(case_records[region_first_record[r]][4:0]);
endfunction

// Runs the whole case from its line 0 in the next cycles
task automatic run_case(input logic [7:0] table_mask, output int base);
    int          setting;
    logic [31:0] expected[6];
    load_tables(table_mask);
    apb_write(ADDR_NEIGHBOR_MODE, case_config[1]);
    apb_write(ADDR_CTRL, case_config[2]);
    base = cycle + 8;
    for (int n = 0; n < int'(case_config[3]); n++)
        push_beat(base + n, case_beats[n][68], case_beats[n][67], case_beats[n][66:64], case_beats[n][63:0]);
    foreach (region_line[r])
        for (int j = 0; j < region_records[r]; j++) begin
            logic [163:0] rec;
            rec = case_records[region_first_record[r] + j];
            expect_record(base + int'(rec[163:132]), rec[127:0], rec[128], base + region_line[r]);
        end
    if (case_counters[1] == 0 && case_counters[2] == 0 && case_counters[3] == 0)
        foreach (region_line[r])
            if (region_clean[r] && region_enabled[r] == 1)
                expect_gates(base + region_line[r], region_quiet(r));

    // settings go out in file order when their line is driven
    for (setting = 0; setting < int'(case_config[7]); setting++) begin
        while (cycle < base + int'(case_settings[setting][79:48]))
            @(negedge clk);
        apb_write(case_settings[setting][43:32], case_settings[setting][31:0]);
    end
    while (cycle <= base + int'(case_config[8]))
        @(negedge clk);
    foreach (expect_queue[i])
        fail($sformatf("record for cycle %0d still expected after the case", expect_queue[i].cyc));
    for (int i = 0; i < 5; i++)
        expected[i] = case_counters[i];
    expected[5] = {28'd0, case_counters[5][3:0]};
    check_counts(expected, $sformatf("case %s counters", case_name));
endtask

// REFERENCE MODEL
// Regions that the bench builds itself are checked against this model: classification, ranks, the window
// and the record sums. The clusters run first holds it to the case's own records.
logic [63:0]  model_beats[64];
logic [127:0] model_records[$];
bit           model_converged;
int           model_quiet;              // first iteration that changed nothing, 0 if none
int           model_last_changes;       // cells whose label changed in the last iteration
int           model_last_cell;
bit           model_last_low_bit;       // every change of the last iteration was in bit 0 alone

function automatic void model_clear();
    foreach (model_beats[b])
        model_beats[b] = 64'd0;
endfunction

function automatic int cell_index(int eta, int phi);
    return 32 * eta + (phi % 32 + 32) % 32;
endfunction

function automatic void model_set_cell(int eta, int phi, logic [1:0] gain, int energy);
    int c;
    c = cell_index(eta, phi);
    model_beats[c / 4][16 * (c % 4) +: 16] = {gain, 14'(energy)};
endfunction

// Neighbour n (0 to 7) of cell c, or -1 beyond the first and last rows
function automatic int model_neighbour(int c, int n, logic [1:0] mode);
    int eta;
    int phi;
    int row;
    int step;
    eta = c / 32;
    phi = c % 32;
    if (n < 2)
        return cell_index(eta, n == 0 ? phi - 1 : phi + 1);
    if (n < 5) begin
        row = eta + 1;
        step = (eta == eta_rows / 2 - 1 && mode[0]) ? 2 : 1;
    end else begin
        row = eta - 1;
        step = (eta == eta_rows / 2 && mode[1]) ? 2 : 1;
    end
    if (row < 0 || row >= eta_rows)
        return -1;
    return cell_index(row, phi + step * ((n - 2) % 3 - 1));
endfunction

// Table t serves the regions numbered t
function automatic void model_region(int table_index, logic [1:0] mode);
    int cells;
    int energy[256];
    int kind[256];
    int label[256];
    int next_label[256];
    int neighbours[256][8];
    bit taken[256];
    int seed_cell[16];
    int seeds;
    cells = 32 * eta_rows;
    for (int c = 0; c < cells; c++)
        for (int n = 0; n < 8; n++)
            neighbours[c][n] = model_neighbour(c, n, mode);

    // classes
    for (int c = 0; c < cells; c++) begin
        logic [15:0] lane;
        logic [15:0] sigma;
        int          magnitude;
        lane = model_beats[c / 4][16 * (c % 4) +: 16];
        energy[c] = int'($signed(lane[13:0]));
        sigma = table_shadow[table_index][c / 4][64 * (c % 4) + 16 * int'(lane[15:14]) +: 16];
        if ($isunknown(sigma))
            fail($sformatf("model reads table %0d word %0d, which the bench never wrote", table_index, c / 4));
        magnitude = energy[c] < 0 ? -energy[c] : energy[c];
        if (energy[c] > 0 && energy[c] > 4 * int'(sigma))
            kind[c] = 2;
        else if (magnitude > 2 * int'(sigma))
            kind[c] = 1;
        else
            kind[c] = 0;
        label[c] = 31;
        taken[c] = 1'b0;
    end

    // ranks, ties to the lower cell index
    seeds = 0;
    for (int r = 0; r < 16; r++) begin
        int best;
        best = -1;
        for (int c = 0; c < cells; c++)
            if (kind[c] == 2 && !taken[c] && (best < 0 || energy[c] > energy[best]))
                best = c;
        if (best >= 0) begin
            taken[best] = 1'b1;
            seed_cell[r] = best;
            label[best] = r;
            seeds++;
        end
    end

    // window
    model_quiet = 0;
    for (int iteration = 1; iteration <= WINDOW_ITERATIONS; iteration++) begin
        model_last_changes = 0;
        model_last_cell = -1;
        model_last_low_bit = 1'b1;
        for (int c = 0; c < cells; c++) begin
            int low;
            low = label[c];
            for (int n = 0; n < 8; n++) begin
                int other;
                other = neighbours[c][n];
                if (other >= 0 && kind[other] != 0 && label[other] < low)
                    low = label[other];
            end
            next_label[c] = low;
            if (low != label[c]) begin
                model_last_changes++;
                model_last_cell = c;
                if ((low ^ label[c]) != 1)
                    model_last_low_bit = 1'b0;
            end
        end
        for (int c = 0; c < cells; c++)
            label[c] = next_label[c];
        if (model_last_changes == 0 && model_quiet == 0)
            model_quiet = iteration;
    end
    model_converged = model_last_changes == 0;

    // records
    model_records.delete();
    for (int l = 0; l < seeds; l++) begin
        int           count;
        int           energy_sum;
        int           eta_sum;
        int           phi_sum;
        int           seed_eta;
        int           seed_phi;
        logic [127:0] record;
        count = 0;
        energy_sum = 0;
        eta_sum = 0;
        phi_sum = 0;
        seed_eta = seed_cell[l] / 32;
        seed_phi = seed_cell[l] % 32;
        for (int c = 0; c < cells; c++)
            if (label[c] == l) begin
                count++;
                energy_sum += energy[c];
                eta_sum += energy[c] * (c / 32 - seed_eta);
                phi_sum += energy[c] * ((c % 32 - seed_phi + 48) % 32 - 16);
            end
        if (count > 0) begin
            record = 128'd0;
            record[4:0] = id_value[15:8] == 8'h02 ? 5'(model_quiet) : 5'd0;
            record[5] = model_converged;
            record[32:6] = 27'(phi_sum);
            record[58:33] = 26'(eta_sum);
            record[80:59] = 22'(energy_sum);
            record[89:81] = 9'(count);
            record[94:90] = 5'(seed_phi);
            record[97:95] = 3'(seed_eta);
            record[101:98] = 4'(l);
            record[104:102] = 3'(table_index);
            model_records.push_back(record);
        end
    end
endfunction

// The model runs in one process, so that its code exists once however many callers there are. It answers at
// the next falling edge of clk, because a call that takes no time at all would leave the scheduler looping.
bit          model_pending = 1'b0;
int          model_table;
logic [1:0]  model_mode;

always @(negedge clk) begin
    if (model_pending) begin
        model_region(model_table, model_mode);
        model_pending = 1'b0;
    end
end

task automatic run_model(input int table_index, input logic [1:0] mode);
    model_table = table_index;
    model_mode = mode;
    model_pending = 1'b1;
    wait (!model_pending);
endtask

// Sends the model's region with its first beat in cycle start and expects the model's records
task automatic send_model_region(input int table_index, input logic [1:0] mode, input int start);
    run_model(table_index, mode);
    expect_gates(start, model_quiet);
    for (int b = 0; b < beats_per_region; b++)
        push_beat(start + b, 1'b1, b == 0, 3'(table_index), model_beats[b]);
    foreach (model_records[j])
        expect_record(start + beats_per_region + RECORD_OFFSET + j, model_records[j], j == model_records.size() - 1,
                      start);
endtask

// The model must give every record of the loaded case, for every region that has records
task automatic check_model_on_case();
    int compared;
    compared = 0;
    foreach (region_line[r]) begin
        if (region_clean[r] && region_records[r] > 0) begin
            for (int b = 0; b < beats_per_region; b++)
                model_beats[b] = case_beats[region_line[r] + b][63:0];
            run_model(region_table[r], 2'(region_mode[r]));
            compared++;
            if (model_records.size() != region_records[r]) begin
                fail($sformatf("model gives %0d records for region %0d of case %s, the case %0d", model_records.size(),
                               r, case_name, region_records[r]));
            end else begin
                foreach (model_records[j])
                    if (model_records[j] !== case_records[region_first_record[r] + j][127:0])
                        fail($sformatf("model record %0d of region %0d of case %s: %s, the case: %s", j, r, case_name,
                                       record_text(model_records[j]),
                                       record_text(case_records[region_first_record[r] + j][127:0])));
            end
        end
    end
    $display("model checked against case %s on %0d regions", case_name, compared);
endtask

// Sigma 50 (g+1) for gain g in every lane and word, so that classes follow from energy and gain alone
task automatic load_even_table(input int table_index);
    logic [255:0] value;
    for (int k = 0; k < 4; k++)
        for (int g = 0; g < 4; g++)
            value[64 * k + 16 * g +: 16] = 16'(50 * (g + 1));
    for (int w = 0; w < beats_per_region; w++)
        write_table_word(table_index, w, value);
endtask

// Cells of class other with small random energies, which join a cluster as boundary cells
function automatic void model_background();
    model_clear();
    for (int c = 0; c < 32 * eta_rows; c++)
        model_set_cell(c / 32, c % 32, 2'($urandom), $urandom_range(200) - 100);
endfunction

// RESETS
int      reset_release_cycle = -1;  // first cycle with rst_n high
realtime reset_f_time = -1.0;
realtime reset_l_time = -1.0;

// rst_n falls at the next falling edge and stays low for width rising edges
task automatic core_reset_pulse(input int width, input bit cut);
    @(negedge clk);
    rst_n = 1'b0;
    reset_f_time = $realtime + period_ns / 2.0;
    forget_records(cycle);
    if (cut)
        cut_stream(cycle);
    repeat (width) @(negedge clk);
    rst_n = 1'b1;
    reset_release_cycle = cycle;
    reset_l_time = $realtime - period_ns / 2.0;
    forget_stage();
endtask

task automatic wait_after_core_reset(input real ns);
    while ($realtime < reset_l_time + ns)
        @(negedge pclk);
endtask

task automatic start_common();
    logic [31:0] id;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    reset_l_time = $realtime - period_ns / 2.0;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge pclk);
    monitor_on = 1'b1;
    apb_check_on = 1'b1;
    forget_stage();
    for (int t = 0; t < 8; t++)
        for (int w = 0; w < 64; w++)
            table_loaded[t][w] = 1'b0;
    wait_after_core_reset(RESET_SERVE_NS);
    apb_read(ADDR_ID, id);
    if (id[31:16] !== ID_NAME || (id[15:8] !== 8'h01 && id[15:8] !== 8'h02))
        fail($sformatf("ID reads %08h", id));
    if (id[7:0] >= 8'd6 && id[7:0] <= 8'd8)
        eta_rows = int'(id[7:0]);
    else
        fail($sformatf("ID gives %0d eta rows", id[7:0]));
    beats_per_region = 8 * eta_rows;
    id_value = id;
    check_probes();
endtask

// Every macro must report, or the strobe check would pass unseen. The gate probes are there only in the tile
// clock test, which asks for them with +tile_clocks.
function automatic void check_probes();
    int gates;
    foreach (clu_tb_probes::strange_names[i])
        fail($sformatf("probe in an instance the bench does not know: %s", clu_tb_probes::strange_names[i]));
    for (int m = 0; m < 10; m++)
        if (clu_tb_probes::memories_found[m] != 1)
            fail($sformatf("memory %0d reported from %0d instances, expected 1", m, clu_tb_probes::memories_found[m]));
    gates = 0;
    foreach (clu_tb_probes::gates_found[g])
        gates += clu_tb_probes::gates_found[g];
    gate_probes = gates != 0;
    if (gate_probes || $test$plusargs("tile_clocks"))
        for (int g = 0; g < 64; g++)
            if (clu_tb_probes::gates_found[g] != int'(g % 32 < 4 * eta_rows))
                fail($sformatf("%0d probes found for the %s gate of tile %0d", clu_tb_probes::gates_found[g],
                               gate_name(g), g % 32));
endfunction

// RUN: WORKLOAD
task automatic test_workload();
    int base;
    int first_line;
    int last_line;
    int regions;
    start_common();
    load_case("workload");
    run_case(8'hFF, base);
    regions = region_line.size();
    if (regions < 40) begin
        fail($sformatf("workload has only %0d regions", regions));
        return;
    end
    first_line = region_line[0];
    last_line = region_line[regions - 1];
    for (int i = 1; i < regions; i++)
        if (region_line[i] - region_line[i - 1] != REGION_INTERVAL)
            fail($sformatf("workload regions %0d and %0d are %0d cycles apart", i - 1, i,
                           region_line[i] - region_line[i - 1]));
    if (counts[0] != 32'(regions) || counts[1] != 0)
        fail($sformatf("workload: %0d regions sent, %0d accepted, %0d dropped", regions, counts[0], counts[1]));
    if (counts[2] != 0 || counts[3] != 0)
        fail("workload: ordinary traffic raised an error count");
    if (region_records.max()[0] != 16)
        fail("workload has no region of 16 records, so its latency is not the longest");
    print_traffic_window();
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE region_interval_cycles %0d", (last_line - first_line + regions - 2) / (regions - 1));
    $display("SUMMARY workload: %0d regions, %0d records matched, worst latency %0d cycles",
             regions, records_matched, latency_worst);
endtask

// RUN: TYPICAL
// Regions as the detector sees them in a normal crossing, each converged by iteration 5
task automatic test_typical();
    int base;
    int regions;
    int fields;
    start_common();
    load_case("typical");
    run_case(8'hFF, base);
    regions = region_line.size();
    if (regions < 24) begin
        fail($sformatf("typical case has only %0d regions", regions));
        return;
    end
    for (int i = 1; i < regions; i++)
        if (region_line[i] - region_line[i - 1] != REGION_INTERVAL)
            fail($sformatf("typical regions %0d and %0d are %0d cycles apart", i - 1, i,
                           region_line[i] - region_line[i - 1]));
    if (counts[0] != 32'(regions) || counts[1] != 0 || counts[2] != 0 || counts[3] != 0 || counts[4] != 0)
        fail("typical: a region was not accepted, raised an error or did not converge");

    // the records that the run matched carry these fields
    fields = 0;
    foreach (region_line[r]) begin
        if (region_records[r] == 0)
            fail($sformatf("typical region %0d has no record", r));
        for (int j = 0; j < region_records[r]; j++) begin
            logic [127:0] data;
            data = case_records[region_first_record[r] + j][127:0];
            if (data[5] !== 1'b1 || (second_revision() && (data[4:0] < 5'd1 || data[4:0] > 5'd5)))
                fail($sformatf("typical region %0d record %0d: %s", r, j, record_text(data)));
            fields++;
        end
    end
    print_traffic_window();
    $display("SUMMARY typical: %0d regions, %0d records matched, %0d of them converged%s", regions, records_matched,
             fields, second_revision() ? " by iteration 5" : "");
endtask

// RUN: CLUSTERS
task automatic test_clusters();
    int base;
    int modes_seen;
    start_common();
    load_case("clusters");
    run_case(8'hFF, base);
    modes_seen = 0;
    foreach (region_mode[i])
        modes_seen |= 1 << region_mode[i];
    if (modes_seen != 15)
        fail($sformatf("clusters case covers NEIGHBOR_MODE values %b only", 4'(modes_seen)));
    check_model_on_case();

    // directed regions on a table of even sigma, checked against the model
    apb_write(ADDR_NEIGHBOR_MODE, 32'd0);
    apb_write(ADDR_CTRL, 32'd1);
    load_even_table(EVEN_TABLE);
    run_rank_matrix(EVEN_TABLE);
    run_beat_seeds(EVEN_TABLE);
    run_place_ties(EVEN_TABLE);
    run_late_convergence(EVEN_TABLE);
    $display("SUMMARY clusters: %0d regions, %0d records matched, NEIGHBOR_MODE values %b",
             region_line.size(), records_matched, 4'(modes_seen));
endtask

// Every cell is an isolated seed once with every rank, among seeds of its own parity, and a lone boundary
// cell in the other regions
task automatic run_rank_matrix(input int table_index);
    int          cells[$];
    int          start;
    int          regions;
    int          noconv;
    logic [31:0] previous[6];
    read_counts();
    previous = counts;

    // cells in parity order, so that every run of 16 holds no two neighbours
    for (int parity = 0; parity < 4; parity++)
        for (int c = 0; c < 32 * eta_rows; c++)
            if ((c / 32) % 2 == parity / 2 && c % 2 == parity % 2)
                cells.push_back(c);
    start = cycle + 8;
    regions = cells.size();
    noconv = 0;
    for (int n = 0; n < regions; n++) begin
        int group;
        int shift;
        group = 16 * (n / 16);
        shift = n % 16;
        model_background();
        for (int j = 0; j < 16; j++)
            model_set_cell(cells[group + j] / 32, cells[group + j] % 32, 2'($urandom),
                           2000 + 100 * (15 - (j + shift) % 16));
        send_model_region(table_index, 2'd0, start + n * REGION_INTERVAL);
        noconv += int'(!model_converged);
    end
    drain_records();
    check_count_steps(previous, regions, 0, 0, 0, noconv, noconv != 0 ? STATUS_NOCONV : 4'd0, "rank matrix");
    $display("rank matrix: %0d regions", regions);
endtask

// Four seeds of one beat, in each of the 24 orders of their energies over the lanes, take the last four places
// of the sorter. Twelve stronger seeds come in earlier beats, or in later ones so that the four are merged into
// an almost empty list and pushed down. Two more groups mix them with lower list entries, one of which ties
// with a lane.
task automatic run_beat_seeds(input int table_index);
    int          values[4] = '{1000, 1100, 1200, 1300};
    int          orders[$];
    int          start;
    int          regions;
    int          noconv;
    logic [31:0] previous[6];
    for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
            for (int c = 0; c < 4; c++)
                for (int d = 0; d < 4; d++)
                    if (a != b && a != c && a != d && b != c && b != d && c != d)
                        orders.push_back(64 * a + 16 * b + 4 * c + d);
    read_counts();
    previous = counts;
    start = cycle + 8;
    regions = 0;
    noconv = 0;
    for (int group = 0; group < 4; group++)
        foreach (orders[n]) begin
            int four_row;
            int rows[2];
            int others[$];
            four_row = group == 1 ? 0 : eta_rows - 1;
            rows = group == 1 ? '{2, 4} : '{0, 2};
            case (group)
                0, 1: for (int j = 0; j < 12; j++) others.push_back(6000 - 100 * j);
                2: begin
                    for (int j = 0; j < 10; j++) others.push_back(6000 - 100 * j);
                    others.push_back(1250);
                    others.push_back(1050);
                end
                default: begin
                    for (int j = 0; j < 11; j++) others.push_back(6000 - 100 * j);
                    others.push_back(1100);
                end
            endcase
            model_background();
            foreach (others[j])
                model_set_cell(rows[j % 2], 3 * (j / 2), 2'($urandom), others[j]);
            for (int lane = 0; lane < 4; lane++)
                model_set_cell(four_row, 8 + lane, 2'($urandom), values[(orders[n] >> (6 - 2 * lane)) & 3]);
            send_model_region(table_index, 2'd0, start + regions * REGION_INTERVAL);
            noconv += int'(!model_converged);
            regions++;
        end
    drain_records();
    check_count_steps(previous, regions, 0, 0, 0, noconv, noconv != 0 ? STATUS_NOCONV : 4'd0, "four seeds of a beat");
    $display("four seeds of a beat: %0d regions", regions);
endtask

// Seeds of equal energy rank by cell index. The earlier seed of a tied pair comes as each place within its beat
// and lands at each place of the sorter's list, from the first to the 16th, so that its kept key is compared
// from every slot. Its rival is a lone seed in a later beat, or for the 16th place also in an earlier one, and
// the loser of the last place has no record. The tied energy has its low bits set, so that a key kept short
// of a bit loses the tie.
task automatic run_place_ties(input int table_index);
    int          start;
    int          regions;
    int          noconv;
    logic [31:0] previous[6];
    read_counts();
    previous = counts;
    start = cycle + 8;
    regions = 0;
    noconv = 0;
    for (int place = 0; place < 4; place++)
        for (int slot = place; slot < 20; slot++) begin
            int lane;
            int ahead;
            int above;
            int below;
            ahead = slot > 15;
            lane = ahead ? slot - 16 : (slot + place) % 4;
            model_background();
            for (int j = 0; j < (ahead ? 15 : slot) - place; j++)
                model_set_cell(2 * (j / 11), 3 * (j % 11), 2'($urandom), 3000 - 50 * j);
            above = 0;
            below = 0;
            for (int step = 0; step < 4; step++) begin
                int other;
                other = (lane + step) % 4;
                if (step == 0) begin
                    model_set_cell(4, 8 + other, 2'($urandom), TIED_ENERGY);
                end else if (above < place) begin
                    model_set_cell(4, 8 + other, 2'($urandom), 2000 - 50 * above);
                    above++;
                end else begin
                    model_set_cell(4, 8 + other, 2'($urandom), 1100 - 50 * below);
                    below++;
                end
            end
            if (ahead)
                model_set_cell(2, 30, 2'($urandom), TIED_ENERGY);
            else
                model_set_cell(eta_rows - 1, 20, 2'($urandom), TIED_ENERGY);
            send_model_region(table_index, 2'd0, start + regions * REGION_INTERVAL);
            noconv += int'(!model_converged);
            regions++;
        end
    drain_records();
    check_count_steps(previous, regions, 0, 0, 0, noconv, noconv != 0 ? STATUS_NOCONV : 4'd0, "tied seeds");
    $display("tied seeds: %0d regions", regions);
endtask

// Label 0 runs from a seed along a path of growth cells into a ring around cell X, a seed of rank 1, and
// reaches X in the last iteration through one neighbour inside the ring
function automatic void build_late_region(int eta, int phi, int path);
    model_background();
    for (int dr = -2; dr <= 2; dr++)
        for (int dp = -2; dp <= 2; dp++)
            if ((dr == 2 || dr == -2 || dp == 2 || dp == -2) && eta + dr >= 0 && eta + dr < eta_rows)
                model_set_cell(eta + dr, phi + dp, 2'($urandom), -500);
    model_set_cell(eta, phi + 1, 2'($urandom), -500);
    for (int k = 1; k <= path; k++)
        model_set_cell(eta, phi - 2 - k, 2'($urandom), -500);
    model_set_cell(eta, phi - 3 - path, 2'($urandom), 3000);
    model_set_cell(eta, phi, 2'($urandom), 2000);
endfunction

// Next to the first or last row the ring cannot close on the edge side. There it runs from the edge row to three
// rows beyond X, X reaches it through two cells, and a path of growth cells along the edge row feeds both of
// its sides from a seed across the phi wrap.
function automatic void build_edge_late_region(int eta, int phi);
    int edge_row;
    int side;
    int bottom;
    edge_row = eta == 1 ? 0 : eta_rows - 1;
    side = eta == 1 ? 1 : -1;
    bottom = eta + 3 * side;
    model_background();
    for (int row = 0; row < eta_rows; row++)
        if ((row - edge_row) * (row - bottom) <= 0)
            for (int dp = -2; dp <= 2; dp++)
                if (row == bottom || dp == 2 || dp == -2)
                    model_set_cell(row, phi + dp, 2'($urandom), -500);
    model_set_cell(eta + side, phi, 2'($urandom), -500);
    model_set_cell(eta + 2 * side, phi, 2'($urandom), -500);
    for (int dp = 3; dp <= 29; dp++)
        model_set_cell(edge_row, phi + dp, 2'($urandom), -500);
    model_set_cell(edge_row, phi + 16, 2'($urandom), 3000);
    model_set_cell(eta, phi, 2'($urandom), 2000);
endfunction

function automatic bit only_last_change(int eta, int phi);
    return !model_converged && model_last_changes == 1 && model_last_cell == cell_index(eta, phi) && model_last_low_bit;
endfunction

// X is then the only cell that changes in the last iteration, by its lowest bit alone, so the region has not
// converged. Run for every cell, so that every changed flag is the last one set in some window.
task automatic run_late_convergence(input int table_index);
    int          path[8];
    int          start;
    int          regions;
    logic [31:0] previous[6];
    for (int eta = 0; eta < eta_rows; eta++) begin
        path[eta] = -1;
        if (eta == 1 || eta == eta_rows - 2)
            continue;
        for (int length = 1; length <= 25 && path[eta] < 0; length++) begin
            build_late_region(eta, 10, length);
            run_model(table_index, 2'd0);
            if (only_last_change(eta, 10))
                path[eta] = length;
        end
        if (path[eta] < 0) begin
            fail($sformatf("no path length makes the ring region in row %0d change one cell in the last iteration", eta));
            return;
        end
    end
    read_counts();
    previous = counts;
    start = cycle + 8;
    regions = 32 * eta_rows;
    for (int n = 0; n < regions; n++) begin
        int eta;
        int phi;
        eta = n / 32;
        phi = n % 32;
        if (path[eta] < 0)
            build_edge_late_region(eta, phi);
        else
            build_late_region(eta, phi, path[eta]);
        send_model_region(table_index, 2'd0, start + n * REGION_INTERVAL);
        if (!only_last_change(eta, phi))
            fail($sformatf("ring region around cell %0d, %0d does not end on that cell alone", eta, phi));
    end
    drain_records();
    check_count_steps(previous, regions, 0, 0, 0, regions, STATUS_NOCONV, "last-iteration changes");
    $display("last-iteration changes: %0d regions, paths of %0d, %0d and %0d cells in rows 0, 2 and %0d", regions,
             path[0], path[2], path[eta_rows - 1], eta_rows - 1);
endtask

// RUN: STREAM ERRORS
task automatic test_stream_errors();
    int          base;
    int          start;
    int          x;
    int          y;
    logic [31:0] previous[6];
    logic [31:0] status;
    int          gaps[10] = '{97, 98, 99, 101, 96, 103, 110, 117, 125, 131};
    start_common();
    load_case("stream_errors");
    run_case(8'hFF, base);

    // directed sequences on two ordinary regions of the case
    x = pick_region(0, -1, 0);
    y = pick_region(1, -1, 0);
    if (x < 0 || y < 0) begin
        fail("stream_errors case has no two ordinary regions with records");
        return;
    end
    apb_write(ADDR_NEIGHBOR_MODE, 32'(region_mode[x]));
    apb_write(ADDR_CTRL, 32'd1);

    // a first beat at beat 30 aborts the open region and is dropped
    read_counts();
    previous = counts;
    start = cycle + 8;
    replay_beats(x, start, 0, 29);
    replay_beats(y, start + 30, 0, beats_per_region - 1);
    drain_records();
    check_count_steps(previous, 1, 1, 1, 0, 0, STATUS_ABORT | STATUS_DROP, "first beat inside a region");

    // a gap aborts, the beats after it are stray
    previous = counts;
    start = cycle + 8;
    replay_beats(x, start, 0, 19);
    replay_beats(x, start + 21, 21, beats_per_region - 1);
    drain_records();
    check_count_steps(previous, 1, 0, 1, beats_per_region - 21, 0, STATUS_ABORT | STATUS_STRAY, "gap");

    // a first beat 95 cycles after an accepted one is dropped with its beats
    previous = counts;
    start = cycle + 8;
    replay_region(x, start, 1'b1);
    replay_beats(y, start + REGION_INTERVAL - 1, 0, beats_per_region - 1);
    replay_region(x, start + 2 * REGION_INTERVAL + beats_per_region, 1'b1);
    drain_records();
    check_count_steps(previous, 2, 1, 0, 0, 0, STATUS_DROP, "first beat after 95 cycles");

    // exactly 96 cycles apart, then a beat past the region's end is stray
    previous = counts;
    start = cycle + 8;
    replay_region(x, start, 1'b1);
    replay_region(y, start + REGION_INTERVAL, 1'b1);
    push_beat(start + REGION_INTERVAL + beats_per_region, 1'b1, 1'b0, 3'd0, 64'h0123_4567_89AB_CDEF);
    drain_records();
    check_count_steps(previous, 2, 0, 0, 1, 0, STATUS_STRAY, "region length");

    // lone beats
    previous = counts;
    start = cycle + 8;
    for (int i = 0; i < 5; i++)
        push_beat(start + 3 * i, 1'b1, 1'b0, 3'(i), {$urandom, $urandom});
    drain_records();
    check_count_steps(previous, 0, 0, 0, 5, 0, STATUS_STRAY, "stray beats");

    // disabled: dropped, its beats are not stray
    apb_write(ADDR_CTRL, 32'd0);
    previous = counts;
    start = cycle + 8;
    replay_region(x, start, 1'b0);
    drain_records();
    check_count_steps(previous, 0, 1, 0, 0, 0, STATUS_DROP, "disabled");
    apb_write(ADDR_CTRL, 32'd1);

    // write one to clear, bit by bit
    apb_read(ADDR_STATUS, status);
    if (status[2:0] !== 3'b111)
        fail($sformatf("STATUS is %h ahead of the clear test", status));
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
        apb_write(ADDR_STATUS, 32'd0);
        apb_check(ADDR_STATUS, status, "STATUS after writing 0");
        apb_write(ADDR_STATUS, 32'(1 << bit_index));
        status[bit_index] = 1'b0;
        apb_check(ADDR_STATUS, status, $sformatf("STATUS after clearing bit %0d", bit_index));
    end
    apb_check(ADDR_STATUS, 32'd0, "STATUS after clearing every bit");

    // a clear in the middle of a run of stray beats leaves the bit set by the later beats
    read_counts();
    previous = counts;
    start = cycle + 8;
    for (int i = 0; i < 120; i++)
        push_beat(start + i, 1'b1, 1'b0, 3'd0, {$urandom, $urandom});
    while (cycle < start + 20)
        @(negedge clk);
    apb_write(ADDR_STATUS, 32'hF);
    drain_records();
    check_count_steps(previous, 0, 0, 0, 120, 0, STATUS_STRAY, "clear during stray beats");

    // spacings above the minimum, odd and even, between regions that all send records
    read_counts();
    previous = counts;
    start = cycle + 8;
    foreach (gaps[i]) begin
        replay_region(i % 2 == 0 ? x : y, start, 1'b1);
        start += gaps[i];
    end
    drain_records();
    check_count_steps(previous, $size(gaps), 0, 0, 0, 0, 4'd0, "region spacing");

    // ordinary traffic after the errors is still correct
    start = cycle + 8;
    replay_region(y, start, 1'b1);
    replay_region(x, start + REGION_INTERVAL, 1'b1);
    drain_records();
    previous = counts;
    check_count_steps(previous, 2, 0, 0, 0, 0, 4'd0, "ordinary regions after the errors");
    $display("SUMMARY stream_errors: case and 10 directed sequences, %0d records matched", records_matched);
endtask

// RUN: CORE RESET
task automatic test_core_reset();
    int          chosen[$];
    int          sweep_region;
    int          start;
    logic [31:0] data;
    int          trials;
    int          reset_start;
    int          strays;
    realtime     worst_ns;
    int          refused;
    start_common();
    load_case("workload");
    for (int i = 0; i < 4; i++)
        chosen.push_back(pick_region(i, -1, 0));

    // a region with three records or more, for a reset inside its burst
    chosen.push_back(-1);
    for (int i = 4; chosen[4] < 0 && pick_region(i, -1, 0) >= 0; i++)
        if (region_records[pick_region(i, -1, 0)] >= 3)
            chosen[4] = pick_region(i, -1, 0);

    // a table 0 region with a positive cell in beat 0 that is not a seed, so a zeroed word 0 would show
    sweep_region = -1;
    for (int i = 0; sweep_region < 0 && pick_region(i, 0, 0) >= 0; i++)
        if (zeroed_word_shows(pick_region(i, 0, 0), 0))
            sweep_region = pick_region(i, 0, 0);
    chosen.push_back(sweep_region);
    foreach (chosen[i])
        if (chosen[i] < 0) begin
            fail("workload case lacks the regions the reset run needs");
            return;
        end
    load_tables(tables_of(chosen));
    apb_write(ADDR_TABLE_ADDR, 32'h0000_0123);
    apb_write(ADDR_STAGE0 + 12'd8, 32'h1234_5678);
    apb_write(ADDR_CTRL, 32'd1);

    // mid-traffic: A leaves ahead of the reset, B and C are lost, C's last beats come after it and are stray
    start = cycle + 8;
    replay_region(chosen[0], start, 1'b1);
    replay_region(chosen[1], start + REGION_INTERVAL, 1'b1);
    replay_region(chosen[2], start + 2 * REGION_INTERVAL, 1'b1);
    reset_start = start + 2 * REGION_INTERVAL + beats_per_region - MID_RESET_STRAYS - MID_RESET_WIDTH - 3;
    while (cycle < start + 8)
        @(negedge clk);
    apb_write(ADDR_NEIGHBOR_MODE, 32'd3);
    while (cycle < start + REGION_INTERVAL + EVENT_CYCLES)
        @(negedge clk);
    apb_check(ADDR_CNT_ACCEPTED, 32'd2, "CNT_ACCEPTED ahead of the core reset");
    if (cycle >= reset_start)
        fail("accesses ahead of the core reset ran late");
    while (cycle < reset_start)
        @(negedge clk);
    core_reset_pulse(MID_RESET_WIDTH, 1'b0);
    wait_after_core_reset(RESET_SERVE_NS);

    // beats sampled from edge L+3 on, which is two cycles after rst_n rises
    strays = start + 2 * REGION_INTERVAL + beats_per_region - reset_release_cycle - 2;
    if (strays != MID_RESET_STRAYS)
        fail($sformatf("mid-traffic reset left %0d of region C's beats after it, planned %0d", strays,
                       MID_RESET_STRAYS));
    check_counts_since_reset(0, 0, 0, strays, 0, "counters after the core reset");
    apb_check(ADDR_CTRL, 32'd0, "CTRL after the core reset");
    apb_check(ADDR_NEIGHBOR_MODE, 32'd0, "NEIGHBOR_MODE after the core reset");
    apb_check(ADDR_TABLE_ADDR, 32'd0, "TABLE_ADDR after the core reset");
    apb_check(ADDR_STAGE0 + 12'd8, 32'd0, "STAGE2 after the core reset");

    // the tables kept their contents, then a reset cuts the second burst after two records
    apb_write(ADDR_CTRL, 32'd1);
    start = cycle + 8;
    replay_region(chosen[3], start, 1'b1);
    replay_region(chosen[4], start + REGION_INTERVAL, 1'b1);
    while (cycle < start + REGION_INTERVAL + EVENT_CYCLES)
        @(negedge clk);
    apb_check(ADDR_CNT_ACCEPTED, 32'd2, "CNT_ACCEPTED after traffic following the reset");
    while (cycle < start + REGION_INTERVAL + beats_per_region + RECORD_OFFSET - 2)
        @(negedge clk);
    core_reset_pulse(4, 1'b1);
    drain_records();
    wait_after_core_reset(RESET_SERVE_NS);
    check_counts_since_reset(0, 0, 0, 0, 0, "counters after a reset inside a record burst");

    // short resets during a waiting table command, across one pclk period
    trials = 0;
    worst_ns = 0.0;
    for (int command = 1; command <= 2; command++)
        for (int width = 1; width <= 12; width++)
            for (int phase = 0; phase < 9; phase++) begin
                logic        error;
                bit          done;
                int          end_pcycle;
                apb_write(ADDR_CTRL, 32'd1);
                start = cycle + 6;
                replay_region(sweep_region, start, 1'b0);
                while (cycle < start + 2)
                    @(negedge clk);
                start_background(1'b1, ADDR_TABLE_CMD, 32'(command), TABLE_EDGES);
                while (background_setup < 0 || pcycle < background_setup + 1)
                    @(negedge pclk);
                repeat (phase) @(negedge clk);
                if (cycle >= start + beats_per_region - 14)
                    fail("reset sweep fell outside the ingest that the command waits on");
                core_reset_pulse(width, 1'b1);
                wait (background_finished);
                background_setup = -1;
                trials++;
                if (!background_done || background_error !== 1'b1) begin
                    fail($sformatf("table %s command during a %0d-cycle core reset at phase %0d ended without pslverr",
                                   command == 1 ? "write" : "read", width, phase));
                end else begin
                    if (background_end_time - reset_f_time > RESET_ERROR_NS)
                        fail($sformatf("pslverr %0.1f ns after edge F (width %0d, phase %0d)",
                                       background_end_time - reset_f_time, width, phase));
                    if (background_end_time - reset_f_time > worst_ns)
                        worst_ns = background_end_time - reset_f_time;
                    if (background_rdata !== 32'd0)
                        fail($sformatf("prdata %08h with a pslverr from a core reset", background_rdata));
                end

                // right after the reset either outcome, later it must be served
                apb_transfer(1'b0, ADDR_CNT_ACCEPTED, 32'd0, data, error, done, end_pcycle, APB_EDGES, 1'b0);
                if (done && error === 1'b0 && data !== 32'd0)
                    fail($sformatf("CNT_ACCEPTED read %0d right after a core reset", data));
                wait_after_core_reset(RESET_SERVE_NS);
                apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, done, end_pcycle, APB_EDGES, 1'b0);
                if (done && (error !== 1'b0 || data !== id_value))
                    fail($sformatf("ID read %0.1f ns after a reset pulse: pslverr %b data %08h",
                                   $realtime - reset_l_time, error, data));
            end
    apb_write(ADDR_CTRL, 32'd1);
    start = cycle + 8;
    replay_region(sweep_region, start, 1'b1);
    drain_records();
    $display("reset sweep: %0d pulses, pslverr at most %0.1f ns after edge F (bound %0.0f ns)", trials, worst_ns,
             RESET_ERROR_NS);

    // first cycles after the reset: an APB access, and first beats sampled at edges L+1, L+2 and L+3
    for (int offset = 0; offset < 3; offset++) begin
        logic        error;
        bit          done;
        int          end_pcycle;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (19) @(negedge clk);
        replay_beats(sweep_region, cycle + 1 + offset, 0, beats_per_region - 1);
        @(negedge clk);
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        reset_l_time = $realtime - period_ns / 2.0;
        forget_stage();
        @(negedge pclk);
        apb_transfer(1'b0, ADDR_CNT_ACCEPTED, 32'd0, data, error, done, end_pcycle, APB_EDGES, 1'b1);
        if (!done)
            fail("APB access in the first pclk cycle after the core reset did not end");
        else if (error === 1'b0 && data !== 32'd0)
            fail($sformatf("CNT_ACCEPTED read right after the core reset gave %0d", data));
        drain_records();
        wait_after_core_reset(RESET_SERVE_NS);
        strays = offset < 2 ? beats_per_region - 2 + offset : 0;
        check_counts_since_reset(0, offset == 2, 0, strays, 0, $sformatf("first beat %0d cycles after rst_n rose",
                                                                          offset));
    end
    // one-edge resets around a first beat: the region is lost, and no region starts behind the reset
    for (int offset = -1; offset <= 2; offset++) begin
        int first_edge;
        apb_write(ADDR_CTRL, 32'd1);
        start = cycle + 8;
        replay_region(sweep_region, start, 1'b1);
        drain_records();
        start = cycle + 8;
        replay_beats(sweep_region, start, 0, beats_per_region - 1);
        first_edge = start - offset;
        while (cycle < first_edge)
            @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        reset_release_cycle = cycle;
        reset_l_time = $realtime - period_ns / 2.0;
        forget_stage();
        while (cycle < start + beats_per_region + RECORD_OFFSET + 24)
            @(negedge clk);
        wait_after_core_reset(RESET_SERVE_NS);
        check_counts_since_reset(0, 0, 0, beats_per_region + offset - 3, 0,
                                 $sformatf("one-edge reset, first beat sampled at edge F %s %0d",
                                           offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
    end

    // writes set up in the first 40 ns after a short reset: either served, or ended with pslverr and not
    // carried out
    refused = 0;
    for (int trial = 0; trial < 96; trial++) begin
        logic        error;
        bit          done;
        int          end_pcycle;
        logic [31:0] value;
        realtime     setup_ns;
        repeat ($urandom_range(11)) @(negedge clk);
        core_reset_pulse(1 + trial % 3, 1'b0);
        repeat (trial % 4 == 3 ? $urandom_range(3) : 0) @(negedge pclk);
        value = {21'd0, 3'(1 + trial % 7), 2'd0, 6'(trial % 64)};
        apb_transfer(1'b1, ADDR_TABLE_ADDR, value, data, error, done, end_pcycle, APB_EDGES, 1'b0);
        setup_ns = apb_start_edge_time - reset_l_time;
        wait_after_core_reset(RESET_SERVE_NS);
        apb_read(ADDR_TABLE_ADDR, data);
        if (!done)
            fail($sformatf("write to TABLE_ADDR %0.1f ns after a %0d-edge core reset did not end", setup_ns,
                           1 + trial % 3));
        else if (error === 1'b1 && data !== 32'd0)
            fail($sformatf("write to TABLE_ADDR set up %0.1f ns after edge L of a %0d-edge core reset ended with pslverr, yet TABLE_ADDR reads %08h, not 0",
                           setup_ns, 1 + trial % 3, data));
        else if (error === 1'b0 && data !== value)
            fail($sformatf("write of %08h to TABLE_ADDR after a core reset ended normally, yet TABLE_ADDR reads %08h",
                           value, data));
        if (done && error === 1'b1)
            refused++;
        table_addr_shadow = data;
        table_address_now = int'(data);
    end
    if (refused == 0)
        fail("no write right after a core reset ended with pslverr");

    // a table write that waits for its table, and a core reset from before the table's last read to after the
    // command: pslverr leaves the word as it was, and a normal end has written it
    refused = 0;
    for (int trial = 0; trial < 48; trial++) begin
        int           word;
        logic [255:0] word_before;
        logic [255:0] word_after;
        logic [255:0] value;
        word = trial % beats_per_region;
        read_table_word(0, word, word_before);
        value = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        stage_word(value);
        select_word(0, word);
        apb_write(ADDR_CTRL, 32'd1);
        start = cycle + 6;
        replay_region(sweep_region, start, 1'b0);
        while (cycle < start + 2)
            @(negedge clk);
        start_background(1'b1, ADDR_TABLE_CMD, 32'd1, TABLE_EDGES);
        while (cycle < start + beats_per_region - 8 + trial % 24)
            @(negedge clk);
        core_reset_pulse(1 + trial % 2, 1'b1);
        wait (background_finished);
        background_setup = -1;
        wait_after_core_reset(RESET_SERVE_NS);
        read_table_word(0, word, word_after);
        if (!background_done)
            fail("table write command across a core reset did not end");
        else if (background_error === 1'b1 && word_after !== word_before)
            fail($sformatf("table write of table 0 word %0d ended with pslverr at a %0d-edge core reset %0d cycles after the region's first beat, yet the word was written",
                           word, 1 + trial % 2, beats_per_region - 7 + trial % 24));
        else if (background_error === 1'b0 && word_after !== value)
            fail($sformatf("table write of table 0 word %0d ended normally at a core reset, yet the word reads %064h",
                           word, word_after));
        if (background_done && background_error === 1'b1)
            refused++;
        write_table_word(0, word, word_before);
    end
    if (refused == 0 || refused == 48)
        fail($sformatf("core resets around a waiting table write reached one outcome only (%0d of 48 refused)", refused));

    // one-edge resets just ahead of and inside a record burst: rec_data stays zero while rec_valid is 0
    for (int offset = -4; offset <= 4; offset++) begin
        apb_write(ADDR_CTRL, 32'd1);
        start = cycle + 8;
        replay_region(chosen[4], start, 1'b1);
        while (cycle < start + beats_per_region + RECORD_OFFSET - 4 + offset)
            @(negedge clk);
        core_reset_pulse(1, 1'b1);
        drain_records();
        wait_after_core_reset(RESET_SERVE_NS);
    end
    $display("SUMMARY core_reset: mid-traffic reset, %0d reset pulses, first cycles and one-edge resets, %0d records",
             trials, records_matched);
endtask

// RUN: APB RESET
task automatic test_apb_reset();
    int           chosen[$];
    int           r5_region;
    int           r5_word;
    int           start;
    logic [31:0]  data;
    logic         error;
    bit           done;
    int           end_pcycle;
    start_common();
    load_case("workload");
    for (int i = 0; i < 8; i++)
        chosen.push_back(pick_region(i, -1, 0));
    foreach (chosen[i])
        if (chosen[i] < 0) begin
            fail("workload case lacks the regions the APB reset run needs");
            return;
        end
    r5_region = chosen[7];
    load_tables(tables_of(chosen));
    apb_write(ADDR_TABLE_ADDR, 32'h0000_0521);
    apb_write(ADDR_STAGE0 + 12'd12, 32'hCAFE_F00D);
    apb_write(ADDR_CTRL, 32'd1);

    // mid-traffic: an access cut by presetn, then one whose setup is in the first pclk cycle after it
    start = cycle + 8;
    for (int i = 0; i < 7; i++)
        replay_region(chosen[i], start + i * REGION_INTERVAL, 1'b1);
    while (cycle < start + REGION_INTERVAL + 20)
        @(negedge clk);
    for (int pulse = 0; pulse < 3; pulse++) begin
        start_background(1'b0, ADDR_CNT_ACCEPTED, 32'd0, TABLE_EDGES);
        repeat (pulse + 2) @(negedge pclk);
        apb_abort_serial = apb_serial;
        psel = 1'b0;
        penable = 1'b0;
        presetn = 1'b0;
        repeat (pulse + 1) @(negedge pclk);
        wait (background_finished);
        presetn = 1'b1;
        apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, done, end_pcycle, APB_RESET_EDGES, 1'b1);
        if (!done || error !== 1'b0 || data !== id_value)
            fail($sformatf("ID read in the first pclk cycle after a %0d-cycle APB reset: done %0d pslverr %b data %08h",
                           pulse + 1, done, error, data));
        else if (end_pcycle > apb_reset_last + APB_RESET_EDGES)
            fail($sformatf("access after the APB reset ended at edge L+%0d", end_pcycle - apb_reset_last));
        repeat (30) @(negedge pclk);
    end
    drain_records();
    apb_check(ADDR_CNT_ACCEPTED, 32'd7, "CNT_ACCEPTED after APB resets");
    apb_check(ADDR_CNT_ABORTED, 32'd0, "CNT_ABORTED after APB resets");
    apb_check(ADDR_CTRL, 32'd1, "CTRL after APB resets");
    apb_check(ADDR_TABLE_ADDR, 32'h0000_0521, "TABLE_ADDR after APB resets");
    apb_check(ADDR_STAGE0 + 12'd12, 32'hCAFE_F00D, "STAGE3 after APB resets");

    // a table command waiting on ingest is dropped by a one-cycle APB reset
    r5_word = last_seed_word(r5_region);
    if (r5_word < 0)
        r5_word = beats_per_region - 1;
    stage_word({8{32'hFFFF_FFFF}});
    select_word(region_table[r5_region], r5_word);
    start = cycle + 8;
    replay_region(r5_region, start, 1'b1);
    while (cycle < start + 2)
        @(negedge clk);
    start_background(1'b1, ADDR_TABLE_CMD, 32'd1, TABLE_EDGES);

    // presetn is sampled low at the edge after the setup edge, so the request drops at F+2, in the ingest
    while (background_setup < 0 || pcycle < background_setup + 1)
        @(negedge pclk);
    if (cycle + 3 * pclk_ns / period_ns >= start + beats_per_region)
        fail("the APB reset came too late for the ingest that the command waits on");
    apb_abort_serial = apb_serial;
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
    wait (background_finished);
    background_setup = -1;
    apb_transfer(1'b0, ADDR_ID, 32'd0, data, error, done, end_pcycle, APB_RESET_EDGES, 1'b1);
    if (!done || error !== 1'b0 || data !== id_value)
        fail($sformatf("ID read after the one-cycle APB reset: done %0d pslverr %b data %08h", done, error, data));
    apb_transfer(1'b1, ADDR_NEIGHBOR_MODE, 32'd2, data, error, done, end_pcycle, APB_EDGES, 1'b1);
    if (!done || error !== 1'b0)
        fail("NEIGHBOR_MODE write after the one-cycle APB reset did not end cleanly");
    apb_transfer(1'b0, ADDR_NEIGHBOR_MODE, 32'd0, data, error, done, end_pcycle, APB_EDGES, 1'b1);
    if (!done || error !== 1'b0 || data !== 32'd2)
        fail($sformatf("NEIGHBOR_MODE read after the one-cycle APB reset: done %0d pslverr %b data %08h",
                       done, error, data));
    apb_write(ADDR_NEIGHBOR_MODE, 32'd0);
    drain_records();
    begin
        logic [255:0] value;
        read_table_word(region_table[r5_region], r5_word, value);
        if (value !== table_shadow[region_table[r5_region]][r5_word]) begin
            fail($sformatf("table %0d word %0d was written by a command that an APB reset abandoned: reads %064h, expected %064h",
                           region_table[r5_region], r5_word, value, table_shadow[region_table[r5_region]][r5_word]));
            write_table_word(region_table[r5_region], r5_word, table_shadow[region_table[r5_region]][r5_word]);
        end
    end
    start = cycle + 8;
    replay_region(r5_region, start, 1'b1);
    drain_records();
    apb_check(ADDR_CNT_ACCEPTED, 32'd9, "CNT_ACCEPTED at the end");
    $display("SUMMARY apb_reset: 4 APB resets in traffic, %0d records matched", records_matched);
endtask

// RUN: CONTENTION
task automatic test_contention();
    int           chosen[$];
    int           table_region;
    int           table_index;
    int           word;
    int           other_table;
    int           mode_first;
    int           mode_second;
    int           start;
    logic [31:0]  data;
    logic [255:0] old_value;
    logic [31:0]  accepted;
    logic [31:0]  previous[6];
    int           step_seen;
    int           old_reads;
    int           new_reads;
    start_common();
    load_case("clusters");

    // the same beats under two modes, when the case repeats a region
    mode_first = -1;
    mode_second = -1;
    foreach (region_line[i]) begin
        if (mode_first < 0 && region_clean[i] && region_enabled[i] == 1 && region_records[i] > 0)
            foreach (region_line[j])
                if (mode_first < 0 && j != i && region_clean[j] && region_enabled[j] == 1 && region_records[j] > 0
                    && region_mode[j] != region_mode[i] && region_table[j] == region_table[i]
                    && same_beats(i, j) && !same_records(i, j)) begin
                    mode_first = i;
                    mode_second = j;
                end
    end
    if (mode_first < 0) begin
        mode_first = pick_region(0, -1, 0);
        for (int m = 1; m < 4 && mode_second < 0; m++)
            mode_second = pick_region(0, -1, m);
        $display("note: no region of the clusters case repeats under another mode with other records");
    end
    table_region = pick_region(0, -1, 0);
    chosen.push_back(mode_first);
    chosen.push_back(mode_second);
    chosen.push_back(table_region);
    foreach (chosen[i])
        if (chosen[i] < 0) begin
            fail("clusters case lacks the regions the contention run needs");
            return;
        end
    load_tables(tables_of(chosen));
    table_index = region_table[table_region];
    other_table = -1;
    for (int t = 0; t < 8; t++)
        if (t != table_index && table_loaded[t][0])
            other_table = t;
    apb_write(ADDR_NEIGHBOR_MODE, 32'(region_mode[table_region]));
    apb_write(ADDR_CTRL, 32'd1);

    // table write that meets the classifier: it waits, the region keeps the old word
    word = last_seed_word(table_region);
    if (word < 0)
        word = beats_per_region - 1;
    old_value = table_shadow[table_index][word];
    stage_word({8{32'hFFFF_FFFF}});
    select_word(table_index, word);
    start = cycle + 8;
    replay_region(table_region, start, 1'b1);
    while (cycle < start + 2)
        @(negedge clk);
    start_background(1'b1, ADDR_TABLE_CMD, 32'd1, TABLE_EDGES);
    wait (background_finished);
    background_setup = -1;
    if (!background_done || background_error !== 1'b0)
        fail("table write during ingest did not end cleanly");
    if (cycle < start + beats_per_region)
        fail($sformatf("table write to the table in use ended in cycle %0d, ahead of the last beat in cycle %0d",
                       cycle, start + beats_per_region - 1));
    table_shadow[table_index][word] = {8{32'hFFFF_FFFF}};
    drain_records();
    check_table_word(table_index, word, "word written during ingest");
    apb_check(ADDR_TABLE_ADDR, {21'd0, 3'(table_index), 2'd0, 6'(word)}, "TABLE_ADDR after commands");

    // a command on another table does not wait
    if (other_table >= 0) begin
        select_word(other_table, 0);
        start = cycle + 8;
        replay_region(table_region, start, 1'b0);
        while (cycle < start + 2)
            @(negedge clk);
        start_background(1'b1, ADDR_TABLE_CMD, 32'd2, TABLE_EDGES);
        wait (background_finished);
        background_setup = -1;
        if (!background_done || background_error !== 1'b0)
            fail("table read of an idle table during ingest did not end cleanly");
        if (cycle >= start + beats_per_region)
            fail("table read of another table waited for the ingest");
        for (int i = 0; i < 8; i++) begin
            apb_read(ADDR_STAGE0 + 12'(4 * i), data);
            stage_shadow[i] = data;
            if (data !== table_shadow[other_table][0][32*i +: 32])
                fail($sformatf("table %0d word 0 STAGE%0d reads %08h, expected %08h", other_table, i, data,
                               table_shadow[other_table][0][32*i +: 32]));
        end
        drain_records();
    end

    // restore, and the region is classified as before
    write_table_word(table_index, word, old_value);
    start = cycle + 8;
    replay_region(table_region, start, 1'b1);
    drain_records();
    for (int w = 0; w < beats_per_region; w += 21)
        check_table_word(table_index, w, "table read-back");

    // table reads that start just ahead of the first classifier read of their table, across a pclk period
    for (int offset = 0; offset < 16; offset++) begin
        word = (5 * offset) % beats_per_region;
        select_word(table_index, word);
        @(negedge pclk);
        start = cycle + offset + 10;
        replay_region(table_region, start, 1'b1);
        start_background(1'b1, ADDR_TABLE_CMD, 32'd2, TABLE_EDGES);
        wait (background_finished);
        background_setup = -1;
        if (!background_done || background_error !== 1'b0)
            fail($sformatf("table read meeting the ingest at offset %0d did not end cleanly", offset));
        for (int i = 0; i < 8; i++) begin
            apb_read(ADDR_STAGE0 + 12'(4 * i), data);
            stage_shadow[i] = data;
            if (data !== table_shadow[table_index][word][32*i +: 32])
                fail($sformatf("table %0d word %0d read at offset %0d: STAGE%0d reads %08h, expected %08h", table_index,
                               word, offset, i, data, table_shadow[table_index][word][32*i +: 32]));
        end
        while (cycle < start + REGION_INTERVAL)
            @(negedge clk);
    end
    drain_records();

    // NEIGHBOR_MODE written after a first beat applies from the next region
    apb_write(ADDR_NEIGHBOR_MODE, 32'(region_mode[mode_first]));
    start = cycle + 8;
    replay_region(mode_first, start, 1'b1);
    replay_region(mode_second, start + REGION_INTERVAL + 32, 1'b1);
    while (cycle < start + 1)
        @(negedge clk);
    apb_write(ADDR_NEIGHBOR_MODE, 32'(region_mode[mode_second]));
    if (cycle >= start + REGION_INTERVAL + 32)
        fail("NEIGHBOR_MODE write did not end ahead of the next region");
    drain_records();
    apb_write(ADDR_NEIGHBOR_MODE, 32'(region_mode[table_region]));

    // CTRL cleared after a first beat: the open region finishes, the next is dropped
    read_counts();
    previous = counts;
    start = cycle + 8;
    replay_region(table_region, start, 1'b1);
    replay_region(table_region, start + REGION_INTERVAL + 32, 1'b0);
    while (cycle < start + 1)
        @(negedge clk);
    apb_write(ADDR_CTRL, 32'd0);
    drain_records();
    check_count_steps(previous, 1, 1, 0, 0, 0, STATUS_DROP, "CTRL cleared in flight");
    apb_write(ADDR_CTRL, 32'd1);

    // counter reads across the cycle in which a region is counted
    apb_read(ADDR_CNT_ACCEPTED, accepted);
    step_seen = 0;
    old_reads = 0;
    new_reads = 0;
    for (int k = 0; k < 16; k++) begin
        logic    error;
        bit      done;
        int          end_pcycle;
        realtime sample_time;
        start = cycle + 72;
        for (int b = 0; b < beats_per_region; b++)
            push_beat(start + b, 1'b1, b == 0, 3'(table_index), 64'd0);
        sample_time = $realtime + (start - cycle + 0.5) * period_ns;
        while (cycle < start - 40 + 4 * k)
            @(negedge clk);
        @(negedge pclk);
        apb_transfer(1'b0, ADDR_CNT_ACCEPTED, 32'd0, data, error, done, end_pcycle, APB_EDGES, 1'b1);
        if (data == accepted) begin
            old_reads++;
            if (step_seen != 0)
                fail($sformatf("CNT_ACCEPTED showed the old value after the new one (offset %0d)", k));
            if (apb_start_edge_time > sample_time + EVENT_CYCLES * period_ns)
                fail($sformatf("CNT_ACCEPTED still old %0.1f ns after the first beat",
                               apb_start_edge_time - sample_time));
        end else if (data == accepted + 1) begin
            new_reads++;
            step_seen = 1;
            if (apb_end_edge_time < sample_time)
                fail("CNT_ACCEPTED counted a first beat ahead of the beat");
        end else begin
            fail($sformatf("CNT_ACCEPTED read %0d while counting from %0d", data, accepted));
        end
        while (cycle < start + REGION_INTERVAL)
            @(negedge clk);
        accepted = accepted + 1;
    end
    if (old_reads == 0 || new_reads == 0)
        fail($sformatf("counter sweep did not straddle the count (%0d old, %0d new)", old_reads, new_reads));
    apb_check(ADDR_CNT_ACCEPTED, accepted, "CNT_ACCEPTED after the sweep");
    $display("SUMMARY contention: table commands, settings in flight, counter sweep %0d old %0d new, %0d records",
             old_reads, new_reads, records_matched);
endtask

function automatic bit same_beats(int a, int b);
    for (int n = 0; n < beats_per_region; n++)
        if (case_beats[region_line[a] + n] !== case_beats[region_line[b] + n])
            return 1'b0;
    return 1'b1;
endfunction

function automatic bit same_records(int a, int b);
    if (region_records[a] != region_records[b])
        return 1'b0;
    for (int j = 0; j < region_records[a]; j++)
        if (case_records[region_first_record[a] + j][127:0] !== case_records[region_first_record[b] + j][127:0])
            return 1'b0;
    return 1'b1;
endfunction

// A positive cell of the word that is not a seed becomes one if the word is zeroed
function automatic bit zeroed_word_shows(int r, int word);
    for (int k = 0; k < 4; k++) begin
        logic [15:0]        lane;
        logic [15:0]        sigma;
        logic signed [13:0] energy;
        lane = case_beats[region_line[r] + word][16*k +: 16];
        energy = lane[13:0];
        sigma = case_table_word(region_table[r], word)[64*k + 16*lane[15:14] +: 16];
        if (energy > 0 && 32'(energy) <= 4 * 32'(sigma))
            return 1'b1;
    end
    return 1'b0;
endfunction

// RUN: REGISTERS
task automatic test_registers();
    logic [31:0]  data;
    logic [11:0]  unmapped[30];
    logic [255:0] pattern;
    logic [255:0] value;
    start_common();

    // reset values
    apb_check(ADDR_ID, id_value, "ID");
    apb_check(ADDR_CTRL, 32'd0, "CTRL reset value");
    apb_check(ADDR_STATUS, 32'd0, "STATUS reset value");
    apb_check(ADDR_NEIGHBOR_MODE, 32'd0, "NEIGHBOR_MODE reset value");
    apb_check(ADDR_CNT_ACCEPTED, 32'd0, "CNT_ACCEPTED reset value");
    apb_check(ADDR_CNT_DROPPED, 32'd0, "CNT_DROPPED reset value");
    apb_check(ADDR_CNT_ABORTED, 32'd0, "CNT_ABORTED reset value");
    apb_check(ADDR_CNT_STRAY, 32'd0, "CNT_STRAY reset value");
    apb_check(ADDR_CNT_NOCONV, 32'd0, "CNT_NOCONV reset value");
    apb_check(ADDR_TABLE_ADDR, 32'd0, "TABLE_ADDR reset value");
    apb_check(ADDR_TABLE_CMD, 32'd0, "TABLE_CMD reads 0");
    for (int i = 0; i < 8; i++)
        apb_check(ADDR_STAGE0 + 12'(4 * i), 32'd0, $sformatf("STAGE%0d reset value", i));

    // read and write, paddr[1:0] ignored
    apb_write(ADDR_CTRL | 12'd3, 32'hFFFF_FFFF);
    apb_check(ADDR_CTRL, 32'd1, "CTRL after writing ones");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_check(ADDR_CTRL | 12'd2, 32'd0, "CTRL after writing bit 0 low");
    apb_write(ADDR_NEIGHBOR_MODE, 32'hFFFF_FFFF);
    apb_check(ADDR_NEIGHBOR_MODE, 32'd3, "NEIGHBOR_MODE after writing ones");
    apb_write(ADDR_NEIGHBOR_MODE | 12'd1, 32'h0000_0002);
    apb_check(ADDR_NEIGHBOR_MODE, 32'd2, "NEIGHBOR_MODE 2");
    apb_write(ADDR_NEIGHBOR_MODE, 32'h0000_0001);
    apb_check(ADDR_NEIGHBOR_MODE, 32'd1, "NEIGHBOR_MODE 1");
    apb_write(ADDR_TABLE_ADDR, 32'hFFFF_FFFF);
    apb_check(ADDR_TABLE_ADDR, 32'h0000_073F, "TABLE_ADDR after writing ones");
    apb_write(ADDR_TABLE_ADDR, 32'h0000_052A);
    apb_check(ADDR_TABLE_ADDR, 32'h0000_052A, "TABLE_ADDR pattern");
    for (int i = 0; i < 8; i++)
        apb_write(ADDR_STAGE0 + 12'(4 * i), 32'hA5C3_0000 | 32'(i * 32'h1111));
    for (int i = 0; i < 8; i++)
        apb_check(ADDR_STAGE0 + 12'(4 * i), 32'hA5C3_0000 | 32'(i * 32'h1111), $sformatf("STAGE%0d", i));
    for (int i = 0; i < 8; i++)
        apb_write(ADDR_STAGE0 + 12'(4 * i), ~(32'hA5C3_0000 | 32'(i * 32'h1111)));
    for (int i = 0; i < 8; i++)
        apb_check(ADDR_STAGE0 + 12'(4 * i), ~(32'hA5C3_0000 | 32'(i * 32'h1111)), $sformatf("STAGE%0d inverted", i));

    // read-only registers ignore writes without an error
    apb_write(ADDR_ID, 32'h0000_0000);
    apb_check(ADDR_ID, id_value, "ID after a write");
    for (int i = 0; i < 5; i++) begin
        apb_write(ADDR_CNT_ACCEPTED + 12'(4 * i), 32'hFFFF_FFFF);
        apb_check(ADDR_CNT_ACCEPTED + 12'(4 * i), 32'd0, "counter after a write");
    end
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_check(ADDR_STATUS, 32'd0, "STATUS after writing ones");

    // unmapped addresses, aliases of mapped ones included
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h048, 12'h04C, 12'h050,
                 12'h054, 12'h058, 12'h05C, 12'h080, 12'h084, 12'h0C0, 12'h100, 12'h200, 12'h400, 12'h800,
                 12'h804, 12'h80C, 12'h840, 12'h860, 12'h87C, 12'h404, 12'h10C, 12'h160, 12'hFFC, 12'hFFF};
    foreach (unmapped[i]) begin
        apb_expect_error(1'b0, unmapped[i], 32'd0);
        apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    apb_check(ADDR_CTRL, 32'd0, "CTRL after unmapped writes");
    apb_check(ADDR_NEIGHBOR_MODE, 32'd1, "NEIGHBOR_MODE after unmapped writes");
    apb_check(ADDR_TABLE_ADDR, 32'h0000_052A, "TABLE_ADDR after unmapped writes");
    for (int i = 0; i < 8; i++) begin
        apb_check(ADDR_STAGE0 + 12'(4 * i), ~(32'hA5C3_0000 | 32'(i * 32'h1111)),
                  $sformatf("STAGE%0d after unmapped writes", i));
        stage_shadow[i] = ~(32'hA5C3_0000 | 32'(i * 32'h1111));
    end
    table_addr_shadow = 32'h0000_052A;

    // one word in every table, read back after all are written
    for (int t = 0; t < 8; t++) begin
        for (int i = 0; i < 8; i++)
            pattern[32*i +: 32] = $urandom;
        write_table_word(t, (t * 9 + 5) % beats_per_region, pattern);
    end
    for (int t = 0; t < 8; t++)
        check_table_word(t, (t * 9 + 5) % beats_per_region, "table word");
    apb_check(ADDR_TABLE_CMD, 32'd0, "TABLE_CMD reads 0 after commands");

    // other command values do nothing
    select_word(3, (3 * 9 + 5) % beats_per_region);
    stage_word(~table_shadow[3][(3 * 9 + 5) % beats_per_region]);
    apb_write(ADDR_TABLE_CMD, 32'd0);
    apb_write(ADDR_TABLE_CMD, 32'd3);
    apb_write(ADDR_TABLE_CMD, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++)
        apb_check(ADDR_STAGE0 + 12'(4 * i), stage_shadow[i], "staging word after commands 0 and 3");
    check_table_word(3, (3 * 9 + 5) % beats_per_region, "table word after commands 0 and 3");
    apb_check(ADDR_TABLE_ADDR, 32'(table_addr_shadow), "TABLE_ADDR after commands");
    $display("SUMMARY registers: %0d APB accesses, %0d unmapped addresses", apb_accesses, $size(unmapped));
endtask

// MAIN
initial begin
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    case (test_name)
        "workload":      test_workload();
        "typical":       test_typical();
        "clusters":      test_clusters();
        "stream_errors": test_stream_errors();
        "core_reset":    test_core_reset();
        "apb_reset":     test_apb_reset();
        "contention":    test_contention();
        "registers":     test_registers();
        default:         fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(negedge clk);
    monitor_on = 1'b0;
    apb_check_on = 1'b0;
    foreach (expect_queue[i])
        fail($sformatf("record for cycle %0d never came", expect_queue[i].cyc));
    foreach (gate_frames[i])
        fail($sformatf("clock gate check of the region from cycle %0d never finished", gate_frames[i].start));
    for (int g = 0; g < 32; g++)
        if (reset_gate_misses[g] != 0)
            fail($sformatf("label gate of tile %0d missed %0d of %0d core reset cycles", g, reset_gate_misses[g],
                           reset_gate_cycles));
    foreach (clu_tb_probes::gate_wrong_edge[g])
        if (clu_tb_probes::gate_wrong_edge[g] != 0)
            fail($sformatf("%s gate of tile %0d began %0d pulses while its input clock was low", gate_name(g), g % 32,
                           clu_tb_probes::gate_wrong_edge[g]));
    $display("run %s: %0d records seen, %0d APB accesses, %0d clk cycles, %0.1f us simulated, %0d errors",
             test_name, records_seen, apb_accesses, cycle, $realtime / 1000.0, errors);
    $display("run %s: %0d macro accesses and %0d table commands checked, tile clocks %s", test_name,
             memory_accesses, table_commands_seen,
             gate_probes ? $sformatf("checked in %0d regions and %0d reset cycles", gate_regions_checked,
                                     reset_gate_cycles) : "not probed in this build");
    if (errors != 0) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("clu_tb: %0d errors", errors);
    end else begin
        $display("BENCH PASS");
    end
    $finish;
end

endmodule
