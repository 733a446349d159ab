// Beamformer top level

module dbf_top
  import dbf_pkg::*;
  import dbf_top_pkg::*;
(
  input  logic        elem_valid,
  input  logic        elem_first,
  input  logic [31:0] elem_data,
  output logic        elem_ready,

  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,

  output logic [3:0]  beam_valid,
  output logic [95:0] beam_data,

  input  logic        ref_clk,
  input  logic        test_clk,
  input  logic        core_rst_n,
  input  logic        ref_rst_n,
  output logic        core_clk_out,

  input  logic        test_mode,
  input  logic        scan_en,
  // Leave the top's own chain inputs open until the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0] scan_out
);

  // clocks and resets
  logic                             pll_clk;
  logic                             pll_enable;
  logic                             pll_lock;
  logic                             core_clk;
  logic                             ref_domain_clk;
  logic                             core_release;
  logic                             core_reset_n;
  logic                             sram_reset_q;
  logic                             sram_reset_n;
  logic                             lock_qualified;
  logic                             lock_lost;
  logic                             pll_locked;
  logic                             lock_lost_core;

  // element path
  logic                             beat_valid;
  logic [2:0]                       beat_pair;
  logic [4:0]                       beat_sample;
  logic [31:0]                      beat_data;
  logic                             beat_clean;
  logic [2:0]                       expected_pair;
  logic                             frame_error;
  logic                             history_clean;
  logic                             product_valid;
  logic [2:0]                       product_pair;
  logic [4:0]                       product_sample;
  logic [31:0]                      calibrated_data;
  logic                             write_select_n;
  logic [7:0]                       write_address;
  logic                             read_select_n_a;
  logic [7:0]                       read_address_a;
  logic [31:0]                      read_data_a;
  logic                             read_select_n_b;
  logic [7:0]                       read_address_b;
  logic [31:0]                      read_data_b;
  logic                             bcast_valid;
  logic [2:0]                       bcast_pair;
  logic [31:0]                      bcast_data;

  // configuration
  logic [ELEMENTS-1:0][2*GAIN_W-1:0] gain;
  logic [ELEMENTS-1:0][4:0]          delay;
  logic [ELEMENTS-1:0][31:0]         power;
  logic [15:0]                       power_seq;
  logic [15:0]                       power_window;
  logic                              sched_run;
  logic [7:0]                        slot_len;
  logic [7:0]                        guard_len;
  logic [6:0]                        slot_count;
  logic                              sched_running;
  logic [5:0]                        slot;

  // command path
  logic                             link_valid;
  logic                             link_last;
  logic [31:0]                      link_data;
  logic                             link_ready;
  logic                             reply_valid;
  logic [31:0]                      reply_data;
  logic                             reg_write_valid;
  logic [15:0]                      reg_write_address;
  logic [31:0]                      reg_write_data;
  logic [3:0]                       reg_write_status;
  logic                             reg_read_valid;
  logic [15:0]                      reg_read_address;
  logic                             reg_read_ok;
  logic [31:0]                      reg_read_data;
  logic                             cmd_error;
  logic                             table_write;
  logic [5:0]                       table_write_index;
  logic [ENTRY_W-1:0]               table_write_data;
  logic                             table_read;
  logic [5:0]                       table_read_index;
  logic [ENTRY_W-1:0]               table_read_data;
  logic                             coef_write;
  logic [1:0]                       coef_beam;
  logic [COEF_ADDR_W-1:0]           coef_word;
  logic [31:0]                      coef_data;
  logic                             coef_in_use;
  logic                             coef_hold;

  // coefficient SRAMs and loaders
  logic                             slot_load;
  logic [BEAMS-1:0][SET_W-1:0]      slot_set;
  logic [BEAMS-1:0]                 cfg_valid;
  logic [COEF_ADDR_W-1:0]           cfg_addr;
  logic [31:0]                      cfg_data;
  logic [BEAMS-1:0]                 coef_csb;
  logic [BEAMS-1:0]                 coef_web;
  logic [BEAMS-1:0][COEF_ADDR_W-1:0] coef_addr;
  logic [BEAMS-1:0][31:0]           coef_din;
  logic [BEAMS-1:0][31:0]           coef_dout;

  // partition controls
  logic [BEAMS-1:0]                 slot_enable;
  logic [BEAMS-1:0]                 beam_bcast_valid;
  logic [BEAMS-1:0][2:0]            beam_bcast_pair;
  logic [BEAMS-1:0][31:0]           beam_bcast_data;
  logic [BEAMS-1:0]                 beam_slot_enable;
  logic [BEAMS-1:0]                 beam_coef_valid;
  logic [BEAMS-1:0][4:0]            beam_coef_index;
  logic [BEAMS-1:0][31:0]           beam_coef_data;
  logic [BEAMS-1:0]                 beam_rst_n;

  // PLL and clock roots
  dbf_pll u_pll (
    .ref_clk(ref_clk),
    .enable (pll_enable),
    .clk_out(pll_clk),
    .lock   (pll_lock)
  );

  dbf_clock_mux u_core_clk_mux (
    .clk0   (pll_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(core_clk)
  );

  dbf_clock_mux u_ref_clk_mux (
    .clk0   (ref_clk),
    .clk1   (test_clk),
    .select (test_mode),
    .clk_out(ref_domain_clk)
  );

  assign core_clk_out = core_clk;

  // Reference domain
  dbf_ref_ctrl u_ref_ctrl (
    .clk           (ref_domain_clk),
    .rst_n_in      (ref_rst_n),
    .test_mode     (test_mode),
    .pll_lock      (pll_lock),
    .pll_enable    (pll_enable),
    .core_release  (core_release),
    .lock_qualified(lock_qualified),
    .lock_lost     (lock_lost)
  );

  // Core reset, asserted by either reset pin
  dbf_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n && core_release),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // Clear the requests that feed the SRAM pin registers just after a core_clk edge
  // The core reset asserts at any moment, so a request that it cleared at once
  // could move the pin registers' inputs inside their setup window, and each
  // pin register would settle on its own: a write to a mixed address. Their
  // reset comes from a register instead, and follows the pin in test mode as
  // the core reset does.
  always_ff @(posedge core_clk) begin
    sram_reset_q <= core_reset_n;
  end

  assign sram_reset_n = test_mode ? core_reset_n : sram_reset_q;

  // PLL status into the core domain
  dbf_sync u_lock_sync (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .data_in (lock_qualified),
    .data_out(pll_locked)
  );

  dbf_sync u_lock_lost_sync (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .data_in (lock_lost),
    .data_out(lock_lost_core)
  );

  // Element path
  dbf_elem_in u_elem_in (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .elem_valid   (elem_valid),
    .elem_first   (elem_first),
    .elem_data    (elem_data),
    .elem_ready   (elem_ready),
    .beat_valid   (beat_valid),
    .beat_pair    (beat_pair),
    .beat_sample  (beat_sample),
    .beat_data    (beat_data),
    .beat_clean   (beat_clean),
    .expected_pair(expected_pair),
    .frame_error  (frame_error),
    .history_clean(history_clean)
  );

  dbf_calib u_calib (
    .clk            (core_clk),
    .sram_rst_n     (sram_reset_n),
    .elem_first     (elem_first),
    .expected_pair  (expected_pair),
    .beat_valid     (beat_valid),
    .beat_pair      (beat_pair),
    .beat_sample    (beat_sample),
    .beat_data      (beat_data),
    .gain           (gain),
    .product_valid  (product_valid),
    .product_pair   (product_pair),
    .product_sample (product_sample),
    .calibrated_data(calibrated_data)
  );

  dbf_align u_align (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .sram_rst_n     (sram_reset_n),
    .product_valid  (product_valid),
    .product_pair   (product_pair),
    .product_sample (product_sample),
    .delay          (delay),
    .write_select_n (write_select_n),
    .write_address  (write_address),
    .read_select_n_a(read_select_n_a),
    .read_address_a (read_address_a),
    .read_select_n_b(read_select_n_b),
    .read_address_b (read_address_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .bcast_valid    (bcast_valid),
    .bcast_pair     (bcast_pair),
    .bcast_data     (bcast_data)
  );

  dbf_align_ram u_align_a (
    .clk           (core_clk),
    .write_select_n(write_select_n),
    .write_address (write_address),
    .write_data    (calibrated_data),
    .read_select_n (read_select_n_a),
    .read_address  (read_address_a),
    .read_data     (read_data_a)
  );

  dbf_align_ram u_align_b (
    .clk           (core_clk),
    .write_select_n(write_select_n),
    .write_address (write_address),
    .write_data    (calibrated_data),
    .read_select_n (read_select_n_b),
    .read_address  (read_address_b),
    .read_data     (read_data_b)
  );

  dbf_power_acc u_power_acc (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_pair   (beat_pair),
    .beat_data   (beat_data),
    .power_window(power_window),
    .power       (power),
    .power_seq   (power_seq)
  );

  // Command path, registered beside the east pins
  dbf_cmd_port u_cmd_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .cmd_valid  (cmd_valid),
    .cmd_last   (cmd_last),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .link_valid (link_valid),
    .link_last  (link_last),
    .link_data  (link_data),
    .link_ready (link_ready),
    .reply_valid(reply_valid),
    .reply_data (reply_data)
  );

  dbf_cmd u_cmd (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .link_valid   (link_valid),
    .link_last    (link_last),
    .link_data    (link_data),
    .link_ready   (link_ready),
    .reply_valid  (reply_valid),
    .reply_data   (reply_data),
    .write_valid  (reg_write_valid),
    .write_address(reg_write_address),
    .write_data   (reg_write_data),
    .write_status (reg_write_status),
    .read_valid   (reg_read_valid),
    .read_address (reg_read_address),
    .read_ok      (reg_read_ok),
    .read_data    (reg_read_data),
    .coef_hold    (coef_hold),
    .cmd_error    (cmd_error)
  );

  dbf_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sram_rst_n       (sram_reset_n),
    .scan_en          (scan_en),
    .write_valid      (reg_write_valid),
    .write_address    (reg_write_address),
    .write_data       (reg_write_data),
    .write_status     (reg_write_status),
    .read_valid       (reg_read_valid),
    .read_address     (reg_read_address),
    .read_ok          (reg_read_ok),
    .read_data        (reg_read_data),
    .pll_lock         (pll_locked),
    .lock_lost        (lock_lost_core),
    .sched_running    (sched_running),
    .history_clean    (history_clean),
    .slot             (slot),
    .frame_error      (frame_error),
    .cmd_error        (cmd_error),
    .power            (power),
    .power_seq        (power_seq),
    .table_write      (table_write),
    .table_write_index(table_write_index),
    .table_write_data (table_write_data),
    .table_read       (table_read),
    .table_read_index (table_read_index),
    .table_read_data  (table_read_data),
    .coef_write       (coef_write),
    .coef_beam        (coef_beam),
    .coef_word        (coef_word),
    .coef_data        (coef_data),
    .coef_in_use      (coef_in_use),
    .sched_run        (sched_run),
    .slot_len         (slot_len),
    .guard_len        (guard_len),
    .slot_count       (slot_count),
    .power_window     (power_window),
    .gain             (gain),
    .delay            (delay)
  );

  dbf_sched u_sched (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .sram_rst_n       (sram_reset_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_pair        (beat_pair),
    .beat_clean       (beat_clean),
    .sched_run        (sched_run),
    .slot_len         (slot_len),
    .guard_len        (guard_len),
    .slot_count       (slot_count),
    .table_write      (table_write),
    .table_write_index(table_write_index),
    .table_write_data (table_write_data),
    .table_read       (table_read),
    .table_read_index (table_read_index),
    .table_read_data  (table_read_data),
    .coef_write       (coef_write),
    .coef_beam        (coef_beam),
    .coef_word        (coef_word),
    .coef_data        (coef_data),
    .coef_in_use      (coef_in_use),
    .coef_hold        (coef_hold),
    .slot_enable      (slot_enable),
    .slot_load        (slot_load),
    .slot_set         (slot_set),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .running          (sched_running),
    .slot             (slot)
  );

  // Beam 0 loader, SRAM and partition
  dbf_coef_load u_coef_load0 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sram_rst_n   (sram_reset_n),
    .scan_en      (scan_en),
    .load_start   (slot_load),
    .load_set     (slot_set[0]),
    .write_request(cfg_valid[0]),
    .write_address(cfg_addr),
    .write_data   (cfg_data),
    .ram_csb      (coef_csb[0]),
    .ram_web      (coef_web[0]),
    .ram_addr     (coef_addr[0]),
    .ram_din      (coef_din[0]),
    .ram_dout     (coef_dout[0]),
    .coef_valid   (beam_coef_valid[0]),
    .coef_index   (beam_coef_index[0]),
    .coef_data    (beam_coef_data[0])
  );

  dbf_coef_ram u_coef0 (
    .clk  (core_clk),
    .csb  (coef_csb[0]),
    .web  (coef_web[0]),
    .wmask(4'b1111),
    .addr (coef_addr[0]),
    .din  (coef_din[0]),
    .dout (coef_dout[0])
  );

  dbf_port_stage u_port_stage0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .bcast_valid_in (bcast_valid),
    .bcast_pair_in  (bcast_pair),
    .bcast_data_in  (bcast_data),
    .slot_enable_in (slot_enable[0]),
    .bcast_valid_out(beam_bcast_valid[0]),
    .bcast_pair_out (beam_bcast_pair[0]),
    .bcast_data_out (beam_bcast_data[0]),
    .slot_enable_out(beam_slot_enable[0]),
    .partition_rst_n(beam_rst_n[0])
  );

  dbf_beam u_beam0 (
    .clk        (core_clk),
    .rst_n      (beam_rst_n[0]),
    .bcast_valid(beam_bcast_valid[0]),
    .bcast_pair (beam_bcast_pair[0]),
    .bcast_data (beam_bcast_data[0]),
    .slot_enable(beam_slot_enable[0]),
    .coef_valid (beam_coef_valid[0]),
    .coef_index (beam_coef_index[0]),
    .coef_data  (beam_coef_data[0]),
    .beam_valid (beam_valid[0]),
    .beam_data  (beam_data[23:0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:5]),
    .scan_out   (scan_out[8:5])
  );

  // Beam 1 loader, SRAM and partition
  dbf_coef_load u_coef_load1 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sram_rst_n   (sram_reset_n),
    .scan_en      (scan_en),
    .load_start   (slot_load),
    .load_set     (slot_set[1]),
    .write_request(cfg_valid[1]),
    .write_address(cfg_addr),
    .write_data   (cfg_data),
    .ram_csb      (coef_csb[1]),
    .ram_web      (coef_web[1]),
    .ram_addr     (coef_addr[1]),
    .ram_din      (coef_din[1]),
    .ram_dout     (coef_dout[1]),
    .coef_valid   (beam_coef_valid[1]),
    .coef_index   (beam_coef_index[1]),
    .coef_data    (beam_coef_data[1])
  );

  dbf_coef_ram u_coef1 (
    .clk  (core_clk),
    .csb  (coef_csb[1]),
    .web  (coef_web[1]),
    .wmask(4'b1111),
    .addr (coef_addr[1]),
    .din  (coef_din[1]),
    .dout (coef_dout[1])
  );

  dbf_port_stage u_port_stage1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .bcast_valid_in (bcast_valid),
    .bcast_pair_in  (bcast_pair),
    .bcast_data_in  (bcast_data),
    .slot_enable_in (slot_enable[1]),
    .bcast_valid_out(beam_bcast_valid[1]),
    .bcast_pair_out (beam_bcast_pair[1]),
    .bcast_data_out (beam_bcast_data[1]),
    .slot_enable_out(beam_slot_enable[1]),
    .partition_rst_n(beam_rst_n[1])
  );

  dbf_beam u_beam1 (
    .clk        (core_clk),
    .rst_n      (beam_rst_n[1]),
    .bcast_valid(beam_bcast_valid[1]),
    .bcast_pair (beam_bcast_pair[1]),
    .bcast_data (beam_bcast_data[1]),
    .slot_enable(beam_slot_enable[1]),
    .coef_valid (beam_coef_valid[1]),
    .coef_index (beam_coef_index[1]),
    .coef_data  (beam_coef_data[1]),
    .beam_valid (beam_valid[1]),
    .beam_data  (beam_data[47:24]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[12:9]),
    .scan_out   (scan_out[12:9])
  );

  // Beam 2 loader, SRAM and partition
  dbf_coef_load u_coef_load2 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sram_rst_n   (sram_reset_n),
    .scan_en      (scan_en),
    .load_start   (slot_load),
    .load_set     (slot_set[2]),
    .write_request(cfg_valid[2]),
    .write_address(cfg_addr),
    .write_data   (cfg_data),
    .ram_csb      (coef_csb[2]),
    .ram_web      (coef_web[2]),
    .ram_addr     (coef_addr[2]),
    .ram_din      (coef_din[2]),
    .ram_dout     (coef_dout[2]),
    .coef_valid   (beam_coef_valid[2]),
    .coef_index   (beam_coef_index[2]),
    .coef_data    (beam_coef_data[2])
  );

  dbf_coef_ram u_coef2 (
    .clk  (core_clk),
    .csb  (coef_csb[2]),
    .web  (coef_web[2]),
    .wmask(4'b1111),
    .addr (coef_addr[2]),
    .din  (coef_din[2]),
    .dout (coef_dout[2])
  );

  dbf_port_stage u_port_stage2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .bcast_valid_in (bcast_valid),
    .bcast_pair_in  (bcast_pair),
    .bcast_data_in  (bcast_data),
    .slot_enable_in (slot_enable[2]),
    .bcast_valid_out(beam_bcast_valid[2]),
    .bcast_pair_out (beam_bcast_pair[2]),
    .bcast_data_out (beam_bcast_data[2]),
    .slot_enable_out(beam_slot_enable[2]),
    .partition_rst_n(beam_rst_n[2])
  );

  dbf_beam u_beam2 (
    .clk        (core_clk),
    .rst_n      (beam_rst_n[2]),
    .bcast_valid(beam_bcast_valid[2]),
    .bcast_pair (beam_bcast_pair[2]),
    .bcast_data (beam_bcast_data[2]),
    .slot_enable(beam_slot_enable[2]),
    .coef_valid (beam_coef_valid[2]),
    .coef_index (beam_coef_index[2]),
    .coef_data  (beam_coef_data[2]),
    .beam_valid (beam_valid[2]),
    .beam_data  (beam_data[71:48]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[16:13]),
    .scan_out   (scan_out[16:13])
  );

  // Beam 3 loader, SRAM and partition
  dbf_coef_load u_coef_load3 (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .sram_rst_n   (sram_reset_n),
    .scan_en      (scan_en),
    .load_start   (slot_load),
    .load_set     (slot_set[3]),
    .write_request(cfg_valid[3]),
    .write_address(cfg_addr),
    .write_data   (cfg_data),
    .ram_csb      (coef_csb[3]),
    .ram_web      (coef_web[3]),
    .ram_addr     (coef_addr[3]),
    .ram_din      (coef_din[3]),
    .ram_dout     (coef_dout[3]),
    .coef_valid   (beam_coef_valid[3]),
    .coef_index   (beam_coef_index[3]),
    .coef_data    (beam_coef_data[3])
  );

  dbf_coef_ram u_coef3 (
    .clk  (core_clk),
    .csb  (coef_csb[3]),
    .web  (coef_web[3]),
    .wmask(4'b1111),
    .addr (coef_addr[3]),
    .din  (coef_din[3]),
    .dout (coef_dout[3])
  );

  dbf_port_stage u_port_stage3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .bcast_valid_in (bcast_valid),
    .bcast_pair_in  (bcast_pair),
    .bcast_data_in  (bcast_data),
    .slot_enable_in (slot_enable[3]),
    .bcast_valid_out(beam_bcast_valid[3]),
    .bcast_pair_out (beam_bcast_pair[3]),
    .bcast_data_out (beam_bcast_data[3]),
    .slot_enable_out(beam_slot_enable[3]),
    .partition_rst_n(beam_rst_n[3])
  );

  dbf_beam u_beam3 (
    .clk        (core_clk),
    .rst_n      (beam_rst_n[3]),
    .bcast_valid(beam_bcast_valid[3]),
    .bcast_pair (beam_bcast_pair[3]),
    .bcast_data (beam_bcast_data[3]),
    .slot_enable(beam_slot_enable[3]),
    .coef_valid (beam_coef_valid[3]),
    .coef_index (beam_coef_index[3]),
    .coef_data  (beam_coef_data[3]),
    .beam_valid (beam_valid[3]),
    .beam_data  (beam_data[95:72]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:17]),
    .scan_out   (scan_out[20:17])
  );

  // Tie the top's chain outputs low until the chains are stitched
  assign scan_out[4:0] = 5'd0;

endmodule
