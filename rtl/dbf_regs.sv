// Register map

module dbf_regs
  import dbf_pkg::*;
  import dbf_top_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              sram_rst_n,
  input  logic                              scan_en,

  input  logic                              write_valid,
  input  logic [15:0]                       write_address,
  input  logic [31:0]                       write_data,
  output logic [3:0]                        write_status,
  input  logic                              read_valid,
  input  logic [15:0]                       read_address,
  output logic                              read_ok,
  output logic [31:0]                       read_data,

  input  logic                              pll_lock,
  input  logic                              lock_lost,
  input  logic                              sched_running,
  input  logic                              history_clean,
  input  logic [5:0]                        slot,
  input  logic                              frame_error,
  input  logic                              cmd_error,
  input  logic [ELEMENTS-1:0][31:0]         power,
  input  logic [15:0]                       power_seq,

  output logic                              table_write,
  output logic [5:0]                        table_write_index,
  output logic [ENTRY_W-1:0]                table_write_data,
  output logic                              table_read,
  output logic [5:0]                        table_read_index,
  input  logic [ENTRY_W-1:0]                table_read_data,
  output logic                              coef_write,
  output logic [1:0]                        coef_beam,
  output logic [COEF_ADDR_W-1:0]            coef_word,
  output logic [31:0]                       coef_data,
  input  logic                              coef_in_use,

  output logic                              sched_run,
  output logic [7:0]                        slot_len,
  output logic [7:0]                        guard_len,
  output logic [6:0]                        slot_count,
  output logic [15:0]                       power_window,
  output logic [ELEMENTS-1:0][2*GAIN_W-1:0] gain,
  output logic [ELEMENTS-1:0][4:0]          delay
);

  typedef struct packed {
    logic general;
    logic gain;
    logic delay;
    logic power;
    logic table_entry;
  } region_t;

  logic               sched_run_q;
  logic [7:0]         slot_len_q;
  logic [7:0]         guard_len_q;
  logic [6:0]         slot_count_q;
  logic [15:0]        power_window_q;
  logic [15:0]        frame_errors_q;
  logic [15:0]        cmd_errors_q;

  region_t            read_region;
  region_t            read_region_q;
  logic [31:0]        general_q;
  logic [2*GAIN_W-1:0] gain_q;
  logic [4:0]         delay_q;
  logic [31:0]        power_q;
  logic [ENTRY_W-1:0] entry_q;

  logic [7:0]         new_slot_len;
  logic [7:0]         new_guard_len;
  logic [6:0]         new_slot_count;
  logic               slot_cfg_refused;
  logic               power_window_refused;
  logic               general_update;
  logic               write_general;
  logic               write_gain;
  logic               write_delay;
  logic               write_table;
  logic               write_coef;
  logic [31:0]        general_read;

  // Decode the address regions
  assign write_general = write_address[15:3] == '0;
  assign write_gain = write_address[15:4] == ADDRESS_GAIN[15:4];
  assign write_delay = write_address[15:4] == ADDRESS_DELAY[15:4];
  assign write_table = write_address[15:6] == ADDRESS_SCHED[15:6];
  assign write_coef = write_address[15:11] == ADDRESS_COEF[15:11];

  assign read_region.general = read_address[15:3] == '0;
  assign read_region.gain = read_address[15:4] == ADDRESS_GAIN[15:4];
  assign read_region.delay = read_address[15:4] == ADDRESS_DELAY[15:4];
  assign read_region.power = read_address[15:4] == ADDRESS_POWER[15:4];
  assign read_region.table_entry = read_address[15:6] == ADDRESS_SCHED[15:6];

  // Check the values that registers refuse
  assign new_slot_len = write_data[7:0];
  assign new_guard_len = write_data[15:8];
  assign new_slot_count = write_data[22:16];
  assign slot_cfg_refused = new_guard_len < GUARD_LEN_MIN
                         || 9'(new_slot_len) < 9'(new_guard_len) + 9'd2
                         || new_slot_count == '0
                         || new_slot_count > 7'(SLOTS);
  assign power_window_refused = write_data[15:0] == '0;

  // Answer each write
  always_comb begin
    write_status = STATUS_ADDRESS;
    if (write_general) begin
      case (write_address[2:0])
        ADDRESS_CTRL[2:0], ADDRESS_FRAME_ERRORS[2:0], ADDRESS_CMD_ERRORS[2:0]: write_status = STATUS_OK;
        ADDRESS_SLOT_CFG[2:0]: write_status = slot_cfg_refused ? STATUS_VALUE : STATUS_OK;
        ADDRESS_POWER_WINDOW[2:0]: write_status = power_window_refused ? STATUS_VALUE : STATUS_OK;
        default: write_status = STATUS_ADDRESS;
      endcase
    end else if (write_gain || write_delay || write_table) begin
      write_status = STATUS_OK;
    end else if (write_coef) begin
      write_status = coef_in_use ? STATUS_IN_USE : STATUS_OK;
    end
  end

  assign general_update = write_valid && write_general;

  // Hold the control and schedule settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_run_q <= 1'b0;
      slot_len_q <= SLOT_LEN_RESET;
      guard_len_q <= GUARD_LEN_RESET;
      slot_count_q <= SLOT_COUNT_RESET;
      power_window_q <= POWER_WINDOW_RESET;
    end else if (general_update) begin
      if (write_address[2:0] == ADDRESS_CTRL[2:0]) begin
        sched_run_q <= write_data[0];
      end
      if (write_address[2:0] == ADDRESS_SLOT_CFG[2:0] && !slot_cfg_refused) begin
        slot_len_q <= new_slot_len;
        guard_len_q <= new_guard_len;
        slot_count_q <= new_slot_count;
      end
      if (write_address[2:0] == ADDRESS_POWER_WINDOW[2:0] && !power_window_refused) begin
        power_window_q <= write_data[15:0];
      end
    end
  end

  // Count errors, saturating, and let a clearing write win
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors_q <= '0;
      cmd_errors_q <= '0;
    end else begin
      if (general_update && write_address[2:0] == ADDRESS_FRAME_ERRORS[2:0]) begin
        frame_errors_q <= '0;
      end else if (frame_error && frame_errors_q != 16'hffff) begin
        frame_errors_q <= frame_errors_q + 16'd1;
      end
      if (general_update && write_address[2:0] == ADDRESS_CMD_ERRORS[2:0]) begin
        cmd_errors_q <= '0;
      end else if (cmd_error && cmd_errors_q != 16'hffff) begin
        cmd_errors_q <= cmd_errors_q + 16'd1;
      end
    end
  end

  // Keep each gain and alignment behind its own clock gate
  for (genvar e = 0; e < ELEMENTS; e++) begin : gen_element
    logic                gain_clk;
    logic                delay_clk;
    logic [2*GAIN_W-1:0] gain_value_q;
    logic [4:0]          delay_value_q;

    dbf_clock_gate u_gain_gate (
      .clk        (clk),
      .enable     (write_valid && write_gain && write_address[3:0] == 4'(e)),
      .test_enable(scan_en),
      .gated_clk  (gain_clk)
    );

    dbf_clock_gate u_delay_gate (
      .clk        (clk),
      .enable     (write_valid && write_delay && write_address[3:0] == 4'(e)),
      .test_enable(scan_en),
      .gated_clk  (delay_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_value_q <= GAIN_RESET;
      end else begin
        gain_value_q <= write_data[2*GAIN_W-1:0];
      end
    end

    // Clear the alignments on the SRAM reset, since they feed the read address registers
    always_ff @(posedge delay_clk or negedge sram_rst_n) begin
      if (!sram_rst_n) begin
        delay_value_q <= '0;
      end else begin
        delay_value_q <= write_data[4:0];
      end
    end

    assign gain[e] = gain_value_q;
    assign delay[e] = delay_value_q;
  end

  // Pass schedule entries and coefficient words on
  assign table_write = write_valid && write_table;
  assign table_write_index = write_address[5:0];
  assign table_write_data = write_data[ENTRY_W-1:0];
  assign coef_write = write_valid && write_coef;
  assign coef_beam = write_address[10:9];
  assign coef_word = write_address[COEF_ADDR_W-1:0];
  assign coef_data = write_data;

  // Select the general registers
  always_comb begin
    case (read_address[2:0])
      ADDRESS_ID[2:0]: general_read = ID_VALUE;
      ADDRESS_CTRL[2:0]: general_read = {31'd0, sched_run_q};
      ADDRESS_STATUS[2:0]: general_read = {18'd0, slot, 4'd0, history_clean, sched_running, lock_lost, pll_lock};
      ADDRESS_SLOT_CFG[2:0]: general_read = {9'd0, slot_count_q, guard_len_q, slot_len_q};
      ADDRESS_POWER_WINDOW[2:0]: general_read = {16'd0, power_window_q};
      ADDRESS_POWER_SEQ[2:0]: general_read = {16'd0, power_seq};
      ADDRESS_FRAME_ERRORS[2:0]: general_read = {16'd0, frame_errors_q};
      default: general_read = {16'd0, cmd_errors_q};
    endcase
  end

  // Register the first level of the read mux
  assign table_read = read_valid;
  assign table_read_index = read_address[5:0];
  assign read_ok = read_region.general || read_region.gain || read_region.delay
                || read_region.power || read_region.table_entry;

  always_ff @(posedge clk) begin
    read_region_q <= read_region;
    general_q <= general_read;
    gain_q <= gain[read_address[3:0]];
    delay_q <= delay[read_address[3:0]];
    power_q <= power[read_address[3:0]];
    entry_q <= table_read_data;
  end

  // Select the region in the next cycle
  always_comb begin
    read_data = '0;
    if (read_region_q.general) begin
      read_data = general_q;
    end else if (read_region_q.gain) begin
      read_data = 32'(gain_q);
    end else if (read_region_q.delay) begin
      read_data = 32'(delay_q);
    end else if (read_region_q.power) begin
      read_data = power_q;
    end else if (read_region_q.table_entry) begin
      read_data = 32'(entry_q);
    end
  end

  assign sched_run = sched_run_q;
  assign slot_len = slot_len_q;
  assign guard_len = guard_len_q;
  assign slot_count = slot_count_q;
  assign power_window = power_window_q;

endmodule
