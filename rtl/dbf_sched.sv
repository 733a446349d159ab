// Slot schedule and sequencer

module dbf_sched
  import dbf_pkg::*;
  import dbf_top_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          sram_rst_n,
  input  logic                          scan_en,

  input  logic                          beat_valid,
  input  logic [2:0]                    beat_pair,
  input  logic                          beat_clean,

  input  logic                          sched_run,
  input  logic [7:0]                    slot_len,
  input  logic [7:0]                    guard_len,
  input  logic [6:0]                    slot_count,

  input  logic                          table_write,
  input  logic [5:0]                    table_write_index,
  input  logic [ENTRY_W-1:0]            table_write_data,
  input  logic                          table_read,
  input  logic [5:0]                    table_read_index,
  output logic [ENTRY_W-1:0]            table_read_data,

  input  logic                          coef_write,
  input  logic [1:0]                    coef_beam,
  input  logic [COEF_ADDR_W-1:0]        coef_word,
  input  logic [31:0]                   coef_data,
  output logic                          coef_in_use,
  output logic                          coef_hold,

  output logic [BEAMS-1:0]              slot_enable,
  output logic                          slot_load,
  output logic [BEAMS-1:0][SET_W-1:0]   slot_set,
  output logic [BEAMS-1:0]              cfg_valid,
  output logic [COEF_ADDR_W-1:0]        cfg_addr,
  output logic [31:0]                   cfg_data,

  output logic                          running,
  output logic [5:0]                    slot
);

  localparam int DECISION_STAGES = 5;
  localparam int LOAD_CYCLES = LOAD_WORDS + 2;

  logic [SLOTS-1:0][ENTRY_W-1:0] table_entry;

  logic                   running_q;
  logic [5:0]             slot_q;
  logic [7:0]             snapshot_q;
  logic [7:0]             length_q;
  logic [7:0]             guard_q;
  logic                   in_guard_q;
  logic                   fetch_pending_q;
  logic [ENTRY_W-1:0]     entry_q;
  logic [DECISION_STAGES-1:0][BEAMS-1:0] enable_q;
  logic [DECISION_STAGES-1:0]            load_q;
  logic [BEAMS-1:0]       slot_enable_q;
  logic                   slot_load_q;
  logic [5:0]             window_count_q;
  logic [BEAMS-1:0]       cfg_valid_q;
  logic [COEF_ADDR_W-1:0] cfg_addr_q;
  logic [31:0]            cfg_data_q;

  logic                   snapshot_start;
  logic                   slot_end;
  logic                   new_slot;
  logic                   running_d;
  logic [5:0]             slot_d;
  logic [7:0]             snapshot_d;
  logic                   guard_next;
  logic                   guard;
  logic                   fetch;
  logic [BEAMS-1:0]       enable_d;
  logic                   load_d;
  logic                   load_issue;
  logic [5:0]             read_index;

  // Store one gated entry per slot
  for (genvar k = 0; k < SLOTS; k++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_value_q;

    dbf_clock_gate u_gate (
      .clk        (clk),
      .enable     (table_write && table_write_index == 6'(k)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value_q <= '0;
      end else begin
        entry_value_q <= table_write_data;
      end
    end

    assign table_entry[k] = entry_value_q;
  end

  // Share the table read between register reads and the sequencer
  assign read_index = table_read ? table_read_index : slot_q;
  assign table_read_data = table_entry[read_index];
  assign fetch = fetch_pending_q && !table_read;

  // Step the sequencer at every snapshot start
  assign snapshot_start = beat_valid && beat_pair == 3'd0;
  assign slot_end = 9'(snapshot_q) + 9'd1 >= 9'(length_q);
  assign new_slot = sched_run && snapshot_start && (!running_q || slot_end);
  assign running_d = sched_run && (running_q || snapshot_start);

  always_comb begin
    slot_d = slot_q;
    if (new_slot && !running_q) begin
      slot_d = '0;
    end else if (new_slot) begin
      slot_d = (7'(slot_q) + 7'd1 >= slot_count) ? '0 : slot_q + 6'd1;
    end
  end

  always_comb begin
    snapshot_d = snapshot_q;
    if (new_slot) begin
      snapshot_d = '0;
    end else if (running_q && snapshot_start) begin
      snapshot_d = snapshot_q + 8'd1;
    end
  end

  // Track the guard time with a flag, so the beat's enable waits on one compare only
  assign guard_next = 9'(snapshot_q) + 9'd1 < 9'(guard_q);
  assign guard = new_slot || (snapshot_start ? guard_next : in_guard_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      slot_q <= '0;
      snapshot_q <= '0;
      length_q <= SLOT_LEN_RESET;
      guard_q <= GUARD_LEN_RESET;
      in_guard_q <= 1'b1;
      fetch_pending_q <= 1'b0;
    end else begin
      running_q <= running_d;
      slot_q <= slot_d;
      snapshot_q <= snapshot_d;
      in_guard_q <= guard;
      if (new_slot) begin
        length_q <= slot_len;
        guard_q <= guard_len;
      end
      fetch_pending_q <= new_slot || (fetch_pending_q && table_read);
    end
  end

  // Clear the slot's entry with the other registers that feed the loaders' SRAM pins
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      entry_q <= '0;
    end else if (fetch) begin
      entry_q <= table_read_data;
    end
  end

  // Decide each beat's enables and the load at guard snapshot 1
  for (genvar b = 0; b < BEAMS; b++) begin : gen_enable
    assign enable_d[b] = running_d && beat_valid && beat_clean && !guard && entry_q[5*b+4];
  end

  assign load_d = running_d && snapshot_start && !new_slot && snapshot_q == 8'd0;

  // Delay the decisions to the broadcast stage, and clear them on a stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      load_q <= '0;
    end else if (!sched_run) begin
      enable_q <= '0;
      load_q <= '0;
    end else begin
      enable_q <= {enable_q[DECISION_STAGES-2:0], enable_d};
      load_q <= {load_q[DECISION_STAGES-2:0], load_d};
    end
  end

  assign load_issue = sched_run && load_q[DECISION_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_enable_q <= '0;
    end else begin
      slot_enable_q <= sched_run ? enable_q[DECISION_STAGES-1] : '0;
    end
  end

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      slot_load_q <= 1'b0;
    end else begin
      slot_load_q <= load_issue;
    end
  end

  for (genvar b = 0; b < BEAMS; b++) begin : gen_set
    assign slot_set[b] = entry_q[5*b +: SET_W];
  end

  // Count the load out, so the next coefficient word reaches a loader's SRAM
  // pins after the last read of the set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count_q <= '0;
    end else if (load_issue) begin
      window_count_q <= 6'(LOAD_CYCLES - 2);
    end else if (window_count_q != '0) begin
      window_count_q <= window_count_q - 6'd1;
    end
  end

  // Hold a coefficient word at the parser while it would reach the loaders'
  // SRAM pins in the two cycles before a load's reads or during them
  assign coef_hold = |load_q[DECISION_STAGES-2:0] || load_issue || window_count_q > 6'd1;

  // Refuse a write to the set that the beam loaded for this slot
  assign coef_in_use = running_q && coef_word[COEF_ADDR_W-1 -: SET_W] == slot_set[coef_beam];

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      cfg_valid_q <= '0;
    end else begin
      for (int b = 0; b < BEAMS; b++) begin
        cfg_valid_q[b] <= coef_write && !coef_in_use && coef_beam == 2'(b);
      end
    end
  end

  // Keep the coefficient word registers free of reset, since they only feed the loaders' SRAM pin registers
  always_ff @(posedge clk) begin
    if (coef_write) begin
      cfg_addr_q <= coef_word;
      cfg_data_q <= coef_data;
    end
  end

  assign slot_enable = slot_enable_q;
  assign slot_load = slot_load_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign running = running_q;
  assign slot = slot_q;

endmodule
