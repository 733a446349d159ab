// Alignment addressing and broadcast source

module dbf_align
  import dbf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sram_rst_n,

  input  logic                      product_valid,
  input  logic [2:0]                product_pair,
  input  logic [4:0]                product_sample,
  input  logic [ELEMENTS-1:0][4:0]  delay,

  output logic                      write_select_n,
  output logic [7:0]                write_address,
  output logic                      read_select_n_a,
  output logic [7:0]                read_address_a,
  output logic                      read_select_n_b,
  output logic [7:0]                read_address_b,
  // Read one lane of each SRAM
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               read_data_a,
  input  logic [31:0]               read_data_b,
  // verilator lint_on UNUSEDSIGNAL

  output logic                      bcast_valid,
  output logic [2:0]                bcast_pair,
  output logic [31:0]               bcast_data
);

  logic        write_select_n_q;
  logic [7:0]  write_address_q;
  logic        write_valid_q;
  logic [2:0]  write_pair_q;
  logic [4:0]  write_sample_q;

  logic        read_select_n_a_q;
  logic        read_select_n_b_q;
  logic [7:0]  read_address_a_q;
  logic [7:0]  read_address_b_q;
  logic        read_valid_q;
  logic [2:0]  read_pair_q;

  logic        latched_valid_q;
  logic [2:0]  latched_pair_q;

  logic [31:0] capture_data_q;
  logic        capture_valid_q;
  logic [2:0]  capture_pair_q;

  logic        bcast_valid_q;
  logic [2:0]  bcast_pair_q;
  logic [31:0] bcast_data_q;

  logic [7:0]  next_write_address;
  logic [7:0]  next_read_address_a;
  logic [7:0]  next_read_address_b;
  logic [4:0]  write_distance;
  logic        same_pair;
  logic        conflict_a;
  logic        conflict_b;

  // Keep the SRAM pin registers free of reset, so the pins change only just
  // after a clock edge. The SRAM reset clears the valid bits feeding them just
  // after an edge instead, which turns the access after next into "no access".
  assign next_write_address = {product_sample, product_pair};

  always_ff @(posedge clk) begin
    write_select_n_q <= !product_valid;
    write_address_q <= next_write_address;
  end

  // Carry the written beat to the read stage
  always_ff @(posedge clk or negedge sram_rst_n) begin
    if (!sram_rst_n) begin
      write_valid_q <= 1'b0;
      write_pair_q <= '0;
    end else begin
      write_valid_q <= product_valid;
      write_pair_q <= product_pair;
    end
  end

  always_ff @(posedge clk) begin
    write_sample_q <= product_sample;
  end

  // Look up each element of the pair at its own alignment
  assign next_read_address_a = {write_sample_q - delay[{write_pair_q, 1'b0}], write_pair_q};
  assign next_read_address_b = {write_sample_q - delay[{write_pair_q, 1'b1}], write_pair_q};

  // Drop a read that meets the write latched in the same cycle. Compare the
  // delay with the distance between the two samples, so that the subtraction
  // runs beside the delay select instead of after it.
  assign write_distance = write_sample_q - product_sample;
  assign same_pair = product_valid && product_pair == write_pair_q;
  assign conflict_a = same_pair && delay[{write_pair_q, 1'b0}] == write_distance;
  assign conflict_b = same_pair && delay[{write_pair_q, 1'b1}] == write_distance;

  always_ff @(posedge clk) begin
    read_select_n_a_q <= !write_valid_q || conflict_a;
    read_select_n_b_q <= !write_valid_q || conflict_b;
    read_address_a_q <= next_read_address_a;
    read_address_b_q <= next_read_address_b;
  end

  // Follow the read through the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_pair_q <= '0;
      latched_valid_q <= 1'b0;
      latched_pair_q <= '0;
      capture_valid_q <= 1'b0;
      capture_pair_q <= '0;
    end else begin
      read_valid_q <= write_valid_q && !conflict_a && !conflict_b;
      read_pair_q <= write_pair_q;
      latched_valid_q <= read_valid_q;
      latched_pair_q <= read_pair_q;
      capture_valid_q <= latched_valid_q;
      capture_pair_q <= latched_pair_q;
    end
  end

  // Capture read data straight from the macros, since it settles only after the falling edge
  always_ff @(posedge clk) begin
    capture_data_q <= {read_data_b[31:16], read_data_a[15:0]};
  end

  // Register the broadcast source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
      bcast_pair_q <= '0;
    end else begin
      bcast_valid_q <= capture_valid_q;
      bcast_pair_q <= capture_pair_q;
    end
  end

  always_ff @(posedge clk) begin
    bcast_data_q <= capture_data_q;
  end

  assign write_select_n = write_select_n_q;
  assign write_address = write_address_q;
  assign read_select_n_a = read_select_n_a_q;
  assign read_select_n_b = read_select_n_b_q;
  assign read_address_a = read_address_a_q;
  assign read_address_b = read_address_b_q;
  assign bcast_valid = bcast_valid_q;
  assign bcast_pair = bcast_pair_q;
  assign bcast_data = bcast_data_q;

endmodule
