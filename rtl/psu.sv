// Partition-seed search unit: control, pattern memories and the tile array.
module psu
  import psu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  // TEXEL INPUT
  input  logic                    tex_valid,
  output logic                    tex_ready,
  input  logic [BLOCK_BITS-1:0]   tex_data,
  input  logic [TAG_BITS-1:0]     tex_tag,

  // SEED OUTPUT
  output logic                    seed_valid,
  input  logic                    seed_ready,
  output logic [RECORD_BITS-1:0]  seed_data,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  // SCAN
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // RESETS
  // The returning reset rises TILES + 2 cycles after the launched one and
  // falls TILES + 3 cycles after it. A wait of TILES + 2 bridges the first gap
  // even for a one-cycle reset and ends before the second, so the returning
  // reset alone decides when the core leaves reset.
  localparam int RETURN_WAIT = TILES + 2;

  logic core_rst;
  logic core_port_rst;
  logic core_launch_rst;
  logic return_rst;
  logic apb_rst;
  logic apb_port_rst;
  logic core_port_open;
  logic apb_port_open;

  psu_reset_sync #(.RETURN_WAIT(RETURN_WAIT)) u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .return_rst (return_rst),
    .launch_rst (core_launch_rst),
    .logic_rst  (core_rst),
    .port_rst   (core_port_rst),
    .port_open  (core_port_open)
  );

  psu_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_pin  (presetn),
    .return_rst (1'b0),
    .launch_rst (),
    .logic_rst  (apb_rst),
    .port_rst   (apb_port_rst),
    .port_open  (apb_port_open)
  );

  // APB REGISTERS
  logic        cmd_req;
  logic [1:0]  cmd_code;
  logic        cmd_ack;
  logic        status_req;
  logic        status_ack;
  logic        status_load_mode;
  logic        status_change_pending;
  logic        status_idle;
  logic [31:0] status_blocks_in;
  logic [31:0] status_records_out;
  logic [31:0] status_load_beats;
  logic [31:0] status_stray_beats;

  psu_apb_regs u_apb_regs (
    .pclk                  (pclk),
    .rst                   (apb_rst),
    .port_rst              (apb_port_rst),
    .port_open             (apb_port_open),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .apb_irq               (apb_irq),
    .cmd_req               (cmd_req),
    .cmd_code              (cmd_code),
    .cmd_ack               (cmd_ack),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .status_load_mode      (status_load_mode),
    .status_change_pending (status_change_pending),
    .status_idle           (status_idle),
    .status_blocks_in      (status_blocks_in),
    .status_records_out    (status_records_out),
    .status_load_beats     (status_load_beats),
    .status_stray_beats    (status_stray_beats),
    .core_rst              (core_rst)
  );

  // CORE SIDE OF THE CROSSINGS
  logic        cmd_enter;
  logic        cmd_leave;
  logic        load_mode;
  logic        change_pending;
  logic        unit_idle;
  logic [31:0] blocks_in;
  logic [31:0] records_out;
  logic [31:0] load_beats;
  logic [31:0] stray_beats;

  psu_core_bridge u_core_bridge (
    .clk                   (clk),
    .rst                   (core_rst),
    .cmd_req               (cmd_req),
    .cmd_code              (cmd_code),
    .cmd_ack               (cmd_ack),
    .cmd_enter             (cmd_enter),
    .cmd_leave             (cmd_leave),
    .status_req            (status_req),
    .status_ack            (status_ack),
    .load_mode             (load_mode),
    .change_pending        (change_pending),
    .idle                  (unit_idle),
    .blocks_in             (blocks_in),
    .records_out           (records_out),
    .load_beats            (load_beats),
    .stray_beats           (stray_beats),
    .status_load_mode      (status_load_mode),
    .status_change_pending (status_change_pending),
    .status_idle           (status_idle),
    .status_blocks_in      (status_blocks_in),
    .status_records_out    (status_records_out),
    .status_load_beats     (status_load_beats),
    .status_stray_beats    (status_stray_beats)
  );

  // INPUT BUFFER
  logic                   blk_valid;
  logic                   blk_ready;
  logic [BLOCK_BITS-1:0]  blk_texels;
  logic                   tag_push;
  logic [TAG_BITS-1:0]    tag_data;
  logic                   tag_full;
  logic                   wr_valid;
  logic [KCODE_BITS-1:0]  wr_table;
  logic [ADDR_BITS-1:0]   wr_addr;
  logic [WORD_BITS-1:0]   wr_data;
  logic                   buffer_busy;
  logic                   engine_idle;
  logic                   reader_idle;

  psu_input_buffer u_input_buffer (
    .clk            (clk),
    .rst            (core_rst),
    .port_rst       (core_port_rst),
    .port_open      (core_port_open),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .tex_tag        (tex_tag),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_texels     (blk_texels),
    .tag_push       (tag_push),
    .tag_data       (tag_data),
    .tag_full       (tag_full),
    .wr_valid       (wr_valid),
    .wr_table       (wr_table),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .busy           (buffer_busy),
    .engine_idle    (engine_idle),
    .reader_idle    (reader_idle),
    .cmd_enter      (cmd_enter),
    .cmd_leave      (cmd_leave),
    .load_mode      (load_mode),
    .change_pending (change_pending),
    .blocks_in      (blocks_in),
    .load_beats     (load_beats)
  );

  // CLUSTERING ENGINE
  logic                   lbl_valid;
  logic                   lbl_ready;
  logic [LABEL_BITS-1:0]  lbl_k2;
  logic [LABEL_BITS-1:0]  lbl_k3;
  logic [LABEL_BITS-1:0]  lbl_k4;

  psu_cluster_engine u_cluster_engine (
    .clk         (clk),
    .rst         (core_rst),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_texels  (blk_texels),
    .lbl_valid   (lbl_valid),
    .lbl_ready   (lbl_ready),
    .lbl_k2      (lbl_k2),
    .lbl_k3      (lbl_k3),
    .lbl_k4      (lbl_k4),
    .engine_idle (engine_idle)
  );

  // PATTERN MEMORIES
  logic [2:0]                  ram_ce;
  logic                        ram_we;
  logic [ADDR_BITS-1:0]        ram_addr;
  logic [WORD_BITS-1:0]        ram_wdata;
  logic [2:0][WORD_BITS-1:0]   ram_rdata;

  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_ram
    psu_pattern_ram u_ram (
      .clk   (clk),
      .ce    (ram_ce[table_index]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[table_index])
    );
  end

  // CHAIN LINKS
  // Index 0 is the reader's launch register and index i + 1 is tile i.
  logic                          fwd_rst [TILES+1];
  logic                          fwd_pat_valid [TILES+1];
  logic [KCODE_BITS-1:0]         fwd_pat_k [TILES+1];
  logic [SEED_BITS-1:0]          fwd_pat_seed [TILES+1];
  logic                          fwd_pat_first [TILES+1];
  logic                          fwd_pat_last [TILES+1];
  logic [BEAT_PATTERN_BITS-1:0]  fwd_pat_data [TILES+1];
  logic                          fwd_lbl_valid [TILES+1];
  logic [HOP_BITS-1:0]           fwd_lbl_hop [TILES+1];
  logic [KCODE_BITS-1:0]         fwd_lbl_k [TILES+1];
  logic [LABEL_BITS-1:0]         fwd_lbl_data [TILES+1];
  logic                          fwd_req_valid [TILES+1];
  logic [HOP_BITS-1:0]           fwd_req_hop [TILES+1];
  logic                          res_rst [TILES+1];
  logic                          res_valid [TILES+1];
  logic [KCODE_BITS-1:0]         res_k [TILES+1];
  logic [RESULT_BITS-1:0]        res_data [TILES+1];
  logic                          chain_scan_en [TILES+1];
  logic [TILE_SCAN_CHAINS-1:0]   chain_scan [TILES+1];

  // PATTERN READER
  logic                   req_valid;
  logic [HOP_BITS-1:0]    req_tile;
  logic                   req_ready;
  logic [HOP_BITS:0]      blocks_ready;

  psu_pattern_reader u_pattern_reader (
    .clk              (clk),
    .rst              (core_rst),
    .launch_rst       (core_launch_rst),
    .load_mode        (load_mode),
    .wr_valid         (wr_valid),
    .wr_table         (wr_table),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .lbl_valid        (lbl_valid),
    .lbl_ready        (lbl_ready),
    .lbl_k2           (lbl_k2),
    .lbl_k3           (lbl_k3),
    .lbl_k4           (lbl_k4),
    .req_valid        (req_valid),
    .req_tile         (req_tile),
    .req_ready        (req_ready),
    .blocks_ready     (blocks_ready),
    .reader_idle      (reader_idle),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata),
    .fwd_in_rst       (fwd_rst[0]),
    .fwd_in_pat_valid (fwd_pat_valid[0]),
    .fwd_in_pat_k     (fwd_pat_k[0]),
    .fwd_in_pat_seed  (fwd_pat_seed[0]),
    .fwd_in_pat_first (fwd_pat_first[0]),
    .fwd_in_pat_last  (fwd_pat_last[0]),
    .fwd_in_pat_data  (fwd_pat_data[0]),
    .fwd_in_lbl_valid (fwd_lbl_valid[0]),
    .fwd_in_lbl_hop   (fwd_lbl_hop[0]),
    .fwd_in_lbl_k     (fwd_lbl_k[0]),
    .fwd_in_lbl_data  (fwd_lbl_data[0]),
    .fwd_in_req_valid (fwd_req_valid[0]),
    .fwd_in_req_hop   (fwd_req_hop[0]),
    .res_in_rst       (res_rst[0])
  );

  assign res_valid[0] = 1'b0;
  assign res_k[0] = '0;
  assign res_data[0] = '0;
  assign chain_scan_en[0] = scan_en;
  assign chain_scan[0] = scan_in[TILE_SCAN_CHAINS-1:0];

  // TILE ARRAY
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    psu_tile u_tile (
      .clk               (clk),
      .fwd_in_rst        (fwd_rst[tile]),
      .fwd_in_pat_valid  (fwd_pat_valid[tile]),
      .fwd_in_pat_k      (fwd_pat_k[tile]),
      .fwd_in_pat_seed   (fwd_pat_seed[tile]),
      .fwd_in_pat_first  (fwd_pat_first[tile]),
      .fwd_in_pat_last   (fwd_pat_last[tile]),
      .fwd_in_pat_data   (fwd_pat_data[tile]),
      .fwd_in_lbl_valid  (fwd_lbl_valid[tile]),
      .fwd_in_lbl_hop    (fwd_lbl_hop[tile]),
      .fwd_in_lbl_k      (fwd_lbl_k[tile]),
      .fwd_in_lbl_data   (fwd_lbl_data[tile]),
      .fwd_in_req_valid  (fwd_req_valid[tile]),
      .fwd_in_req_hop    (fwd_req_hop[tile]),
      .fwd_out_rst       (fwd_rst[tile+1]),
      .fwd_out_pat_valid (fwd_pat_valid[tile+1]),
      .fwd_out_pat_k     (fwd_pat_k[tile+1]),
      .fwd_out_pat_seed  (fwd_pat_seed[tile+1]),
      .fwd_out_pat_first (fwd_pat_first[tile+1]),
      .fwd_out_pat_last  (fwd_pat_last[tile+1]),
      .fwd_out_pat_data  (fwd_pat_data[tile+1]),
      .fwd_out_lbl_valid (fwd_lbl_valid[tile+1]),
      .fwd_out_lbl_hop   (fwd_lbl_hop[tile+1]),
      .fwd_out_lbl_k     (fwd_lbl_k[tile+1]),
      .fwd_out_lbl_data  (fwd_lbl_data[tile+1]),
      .fwd_out_req_valid (fwd_req_valid[tile+1]),
      .fwd_out_req_hop   (fwd_req_hop[tile+1]),
      .res_in_rst        (res_rst[tile]),
      .res_in_valid      (res_valid[tile]),
      .res_in_k          (res_k[tile]),
      .res_in_data       (res_data[tile]),
      .res_out_rst       (res_rst[tile+1]),
      .res_out_valid     (res_valid[tile+1]),
      .res_out_k         (res_k[tile+1]),
      .res_out_data      (res_data[tile+1]),
      .scan_en_in        (chain_scan_en[tile]),
      .scan_en_out       (chain_scan_en[tile+1]),
      .scan_in           (chain_scan[tile]),
      .scan_out          (chain_scan[tile+1])
    );
  end

  // RESULT COLLECTOR
  psu_result_collector u_result_collector (
    .clk           (clk),
    .rst           (core_rst),
    .port_rst      (core_port_rst),
    .port_open     (core_port_open),
    .res_out_rst   (res_rst[TILES]),
    .res_out_valid (res_valid[TILES]),
    .res_out_k     (res_k[TILES]),
    .res_out_data  (res_data[TILES]),
    .ret_rst       (return_rst),
    .blocks_ready  (blocks_ready),
    .req_valid     (req_valid),
    .req_tile      (req_tile),
    .req_ready     (req_ready),
    .tag_push      (tag_push),
    .tag_data      (tag_data),
    .tag_full      (tag_full),
    .seed_valid    (seed_valid),
    .seed_ready    (seed_ready),
    .seed_data     (seed_data),
    .records_out   (records_out),
    .stray_beats   (stray_beats)
  );

  // STATUS
  // Every accepted block has left as a record and every load beat has been
  // written. ram_we covers a beat's last word, one cycle after the writer.
  assign unit_idle = engine_idle & reader_idle & ~buffer_busy & ~ram_we & (blocks_in == records_out);

  // SCAN
  assign scan_out = {{(SCAN_CHAINS - TILE_SCAN_CHAINS){1'b0}}, chain_scan[TILES]};

  // CHAIN LATENCY CHECK
  // A read that the SRAM takes at edge 1 is launched at edge 3 and must sit
  // in the last tile's chain register from edge 3 + TILES. The seed's upper
  // bits equal the word address at both lane counts.
  localparam int CHAIN_LATENCY = 3 + TILES;

  a_chain_latency: assert property (
    @(posedge clk) disable iff (core_rst)
    $past(|ram_ce && !ram_we && !core_rst, CHAIN_LATENCY) |->
      fwd_pat_valid[TILES] &&
      (($past(ram_ce, CHAIN_LATENCY) >> fwd_pat_k[TILES]) == 3'b001) &&
      (fwd_pat_seed[TILES][SEED_BITS-1 -: ADDR_BITS] == $past(ram_addr, CHAIN_LATENCY))
  ) else $error("pattern beat missed the last tile at its chain latency");

endmodule
