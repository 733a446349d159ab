// Coefficient loader

module dbf_coef_load
  import dbf_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sram_rst_n,
  input  logic                   scan_en,

  input  logic                   load_start,
  input  logic [SET_W-1:0]       load_set,
  input  logic                   write_request,
  input  logic [COEF_ADDR_W-1:0] write_address,
  input  logic [31:0]            write_data,

  output logic                   ram_csb,
  output logic                   ram_web,
  output logic [COEF_ADDR_W-1:0] ram_addr,
  output logic [31:0]            ram_din,
  input  logic [31:0]            ram_dout,

  output logic                   coef_valid,
  output logic [4:0]             coef_index,
  output logic [31:0]            coef_data
);

  logic                   reading_q;
  logic                   latched_q;
  logic [4:0]             latched_index_q;
  logic                   ram_csb_q;
  logic                   ram_web_q;
  logic [COEF_ADDR_W-1:0] ram_addr_q;
  logic [31:0]            ram_din_q;
  logic                   coef_valid_q;
  logic [4:0]             coef_index_q;
  logic [31:0]            coef_data_q;

  logic                   load_next;
  logic                   capture_clk;

  // Run a load to the last word of its set. A new start restarts it at word 0.
  assign load_next = load_start || (reading_q && ram_addr_q[4:0] != 5'(LOAD_WORDS - 1));

  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      reading_q <= 1'b0;
    end else begin
      reading_q <= load_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latched_q <= 1'b0;
    end else begin
      latched_q <= reading_q;
    end
  end

  // Keep the SRAM pin registers free of reset, so that the pins change only
  // just after a clock edge. The SRAM reset clears the requests just after an
  // edge, so the pin registers take the access already requested at that edge
  // and "no access" at the next.
  always_ff @(posedge clk) begin
    ram_csb_q <= !(load_next || write_request);

    // Drop a write that meets a load
    ram_web_q <= load_next || !write_request;

    // Step through the set, else take the write address
    if (load_start) begin
      ram_addr_q <= {load_set, 5'd0};
    end else if (load_next) begin
      ram_addr_q <= {ram_addr_q[COEF_ADDR_W-1:5], ram_addr_q[4:0] + 5'd1};
    end else if (write_request) begin
      ram_addr_q <= write_address;
    end

    if (write_request) begin
      ram_din_q <= write_data;
    end
  end

  // Follow the word through the macro
  always_ff @(posedge clk) begin
    latched_index_q <= ram_addr_q[4:0];
    coef_index_q <= latched_index_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= latched_q;
    end
  end

  // Capture the read data with no logic in front, because it arrives after
  // the falling edge
  dbf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (latched_q),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    coef_data_q <= ram_dout;
  end

  assign ram_csb = ram_csb_q;
  assign ram_web = ram_web_q;
  assign ram_addr = ram_addr_q;
  assign ram_din = ram_din_q;
  assign coef_valid = coef_valid_q;
  assign coef_index = coef_index_q;
  assign coef_data = coef_data_q;

endmodule
