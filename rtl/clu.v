// Topological cell clusterer for one calorimeter slice.
module clu #(
    parameter ETA_ROWS = 6
) (
    // core clock and reset
    input  wire          clk,
    input  wire          rst_n,

    // cell stream
    input  wire          cell_valid,
    input  wire          cell_first,
    input  wire [2:0]    cell_region,
    input  wire [63:0]   cell_data,

    // record stream
    output wire          rec_valid,
    output wire          rec_last,
    output wire [127:0]  rec_data,

    // APB3
    input  wire          pclk,
    input  wire          presetn,
    input  wire          psel,
    input  wire          penable,
    input  wire          pwrite,
    input  wire [11:0]   paddr,
    input  wire [31:0]   pwdata,
    output wire [31:0]   prdata,
    output wire          pready,
    output wire          pslverr,

    // scan, chains are stitched in the layout
    input  wire          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]   scan_out
);

    localparam CELLS = 32 * ETA_ROWS;

    assign scan_out = 16'd0;

    // RESETS
    wire core_rst_n;
    wire apb_rst_n;

    clu_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    clu_reset_sync u_apb_reset_sync (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .rst_n_out (apb_rst_n)
    );

    // APB BRIDGE AND REGISTERS
    wire         bus_req;
    wire [11:2]  bus_addr;
    wire         bus_write;
    wire [31:0]  bus_wdata;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         bus_error;
    wire         bus_ready;

    wire         ctrl_enable;
    wire [1:0]   neighbor_mode_setting;

    wire         event_accepted;
    wire         event_dropped;
    wire         event_aborted;
    wire         event_stray;
    wire         event_noconv;

    wire         cmd_valid;
    wire         cmd_write;
    wire [2:0]   cmd_table;
    wire [5:0]   cmd_word;
    wire [255:0] cmd_wdata;
    wire         cmd_done;
    wire [255:0] cmd_rdata;

    clu_apb_bridge u_apb_bridge (
        .pclk      (pclk),
        .presetn   (apb_rst_n),
        .psel      (psel),
        .penable   (penable),
        .pwrite    (pwrite),
        .paddr     (paddr),
        .pwdata    (pwdata),
        .prdata    (prdata),
        .pready    (pready),
        .pslverr   (pslverr),
        .bus_req   (bus_req),
        .bus_addr  (bus_addr),
        .bus_write (bus_write),
        .bus_wdata (bus_wdata),
        .bus_ack   (bus_ack),
        .bus_rdata (bus_rdata),
        .bus_error (bus_error),
        .bus_ready (bus_ready)
    );

    clu_regs #(
        .ETA_ROWS (ETA_ROWS)
    ) u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .bus_req        (bus_req),
        .bus_addr       (bus_addr),
        .bus_write      (bus_write),
        .bus_wdata      (bus_wdata),
        .bus_ack        (bus_ack),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error),
        .bus_ready      (bus_ready),
        .ctrl_enable    (ctrl_enable),
        .neighbor_mode  (neighbor_mode_setting),
        .event_accepted (event_accepted),
        .event_dropped  (event_dropped),
        .event_aborted  (event_aborted),
        .event_stray    (event_stray),
        .event_noconv   (event_noconv),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_table      (cmd_table),
        .cmd_word       (cmd_word),
        .cmd_wdata      (cmd_wdata),
        .cmd_done       (cmd_done),
        .cmd_rdata      (cmd_rdata)
    );

    // STREAM INPUT
    wire         beat_valid;
    wire [5:0]   beat_index;
    wire [63:0]  beat_data;
    wire         region_start;
    wire         region_abort;
    wire [2:0]   region;
    wire [1:0]   neighbor_mode;
    wire         energy_select;
    wire         energy_page;

    clu_stream_in #(
        .ETA_ROWS (ETA_ROWS)
    ) u_stream_in (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .enable           (ctrl_enable),
        .neighbor_mode_in (neighbor_mode_setting),
        .cell_valid       (cell_valid),
        .cell_first       (cell_first),
        .cell_region      (cell_region),
        .cell_data        (cell_data),
        .beat_valid       (beat_valid),
        .beat_index       (beat_index),
        .beat_data        (beat_data),
        .region_start     (region_start),
        .region_abort     (region_abort),
        .region           (region),
        .neighbor_mode    (neighbor_mode),
        .energy_select    (energy_select),
        .energy_page      (energy_page),
        .event_accepted   (event_accepted),
        .event_dropped    (event_dropped),
        .event_aborted    (event_aborted),
        .event_stray      (event_stray)
    );

    // NOISE TABLES
    wire [7:0]   beat_gain;
    wire [63:0]  sigma;

    assign beat_gain = {beat_data[63:62], beat_data[47:46], beat_data[31:30], beat_data[15:14]};

    clu_noise_bank u_noise_bank (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_en    (scan_en),
        .read_valid (beat_valid),
        .read_table (region),
        .read_word  (beat_index),
        .read_gain  (beat_gain),
        .sigma      (sigma),
        .cmd_valid  (cmd_valid),
        .cmd_write  (cmd_write),
        .cmd_table  (cmd_table),
        .cmd_word   (cmd_word),
        .cmd_wdata  (cmd_wdata),
        .cmd_done   (cmd_done),
        .cmd_rdata  (cmd_rdata)
    );

    // CLASSIFIER
    wire         class_we;
    wire [5:0]   class_beat;
    wire [7:0]   class_data;
    wire         sorter_clear;
    wire [3:0]   sorter_valid;
    wire [5:0]   sorter_beat;
    wire [51:0]  sorter_energy;
    wire         energy_we;
    wire         energy_we_select;
    wire [6:0]   energy_address;
    wire [63:0]  energy_data;

    clu_classifier u_classifier (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .beat_valid       (beat_valid),
        .beat_index       (beat_index),
        .beat_data        (beat_data),
        .region_start     (region_start),
        .energy_select    (energy_select),
        .energy_page      (energy_page),
        .sigma            (sigma),
        .class_we         (class_we),
        .class_beat       (class_beat),
        .class_data       (class_data),
        .sorter_clear     (sorter_clear),
        .sorter_valid     (sorter_valid),
        .sorter_beat      (sorter_beat),
        .sorter_energy    (sorter_energy),
        .energy_we        (energy_we),
        .energy_we_select (energy_we_select),
        .energy_address   (energy_address),
        .energy_data      (energy_data)
    );

    // SEED SORTER
    wire         rank_start;
    wire         rank_load;
    wire [3:0]   rank_valid;
    wire [31:0]  rank_cell;
    wire [15:0]  rank_label;
    wire [127:0] seed_cell;

    clu_seed_sorter u_seed_sorter (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .clear      (sorter_clear),
        .ins_valid  (sorter_valid),
        .ins_beat   (sorter_beat),
        .ins_energy (sorter_energy),
        .rank_start (rank_start),
        .rank_load  (rank_load),
        .rank_valid (rank_valid),
        .rank_cell  (rank_cell),
        .rank_label (rank_label),
        .seed_cell  (seed_cell)
    );

    // LABEL ARRAY
    wire               window_en;
    wire               snapshot;
    wire [CELLS*5-1:0] snap_label;
    wire               all_clear;

    clu_label_array #(
        .ETA_ROWS (ETA_ROWS)
    ) u_label_array (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_en       (scan_en),
        .boundary_mode (neighbor_mode),
        .class_we      (class_we),
        .class_beat    (class_beat),
        .class_data    (class_data),
        .rank_we       (rank_load),
        .rank_valid    (rank_valid),
        .rank_cell     (rank_cell),
        .rank_label    (rank_label),
        .window_en     (window_en),
        .snapshot      (snapshot),
        .snap_label    (snap_label),
        .all_clear     (all_clear)
    );

    // ENERGY STORE
    wire         energy_rd_en;
    wire [7:0]   energy_rd_addr;
    wire [63:0]  energy_rd_data;

    clu_energy_store u_energy_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_en       (scan_en),
        .write_enable  (energy_we),
        .write_select  (energy_we_select),
        .write_address (energy_address),
        .write_data    (energy_data),
        .read_enable   (energy_rd_en),
        .read_address  (energy_rd_addr),
        .read_data     (energy_rd_data)
    );

    // SEQUENCER
    wire         converged;
    wire         emit_start;

    clu_sequencer #(
        .ETA_ROWS (ETA_ROWS)
    ) u_sequencer (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .region_start (region_start),
        .region_abort (region_abort),
        .all_clear    (all_clear),
        .rank_start   (rank_start),
        .window_en    (window_en),
        .snapshot     (snapshot),
        .converged    (converged),
        .event_noconv (event_noconv),
        .emit_start   (emit_start)
    );

    // SUMMER AND RECORDS
    clu_summer #(
        .ETA_ROWS (ETA_ROWS)
    ) u_summer (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .snapshot        (snapshot),
        .seed_cell       (seed_cell),
        .snap_region     (region),
        .snap_energy_sel ({energy_page, energy_select}),
        .snap_converged  (converged),
        .snap_label      (snap_label),
        .energy_rd_en    (energy_rd_en),
        .energy_rd_addr  (energy_rd_addr),
        .energy_rd_data  (energy_rd_data),
        .emit_start      (emit_start),
        .rec_valid       (rec_valid),
        .rec_last        (rec_last),
        .rec_data        (rec_data)
    );

endmodule
