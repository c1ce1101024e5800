// Error counters and link state, counted in the module clock and read in the core clock.
module wce_link_status (
  input  logic        module_clk,
  input  logic        module_rst_n,
  input  logic        count_crc_error,
  input  logic        count_refusal,
  input  logic        count_window_error,
  input  logic        aligned,
  input  logic        half_enabled,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [15:0] crc_errors,
  output logic [15:0] refusals,
  output logic [15:0] window_errors,
  output logic        rate_is_half,
  output logic        link_up
);

  logic [15:0] crc_gray;
  logic [15:0] refusal_gray;
  logic [15:0] window_gray;
  logic [15:0] crc_gray_sync;
  logic [15:0] refusal_gray_sync;
  logic [15:0] window_gray_sync;
  logic        half_sync;
  logic        aligned_sync;

  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] binary;
    for (int position = 0; position < 16; position++) begin
      binary[position] = ^(gray >> position);
    end
    binary = binary + 16'd1;
    return binary ^ (binary >> 1);
  endfunction

  // MODULE SIDE GRAY COUNTERS
  // A flit takes four module clocks, so each counter moves at most once in
  // four clocks and at most one bit is in flight when the core side samples.
  always_ff @(posedge module_clk) begin
    if (!module_rst_n) begin
      crc_gray <= 16'd0;
      refusal_gray <= 16'd0;
      window_gray <= 16'd0;
    end else begin
      if (count_crc_error) begin
        crc_gray <= gray_increment(crc_gray);
      end
      if (count_refusal) begin
        refusal_gray <= gray_increment(refusal_gray);
      end
      if (count_window_error) begin
        window_gray <= gray_increment(window_gray);
      end
    end
  end

  // CROSSINGS
  wce_sync #(
    .WIDTH (16)
  ) u_crc_errors_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (crc_gray),
    .q     (crc_gray_sync)
  );

  wce_sync #(
    .WIDTH (16)
  ) u_refusals_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (refusal_gray),
    .q     (refusal_gray_sync)
  );

  wce_sync #(
    .WIDTH (16)
  ) u_window_errors_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (window_gray),
    .q     (window_gray_sync)
  );

  wce_sync #(
    .WIDTH (1)
  ) u_rate_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (half_enabled),
    .q     (half_sync)
  );

  wce_sync #(
    .WIDTH (1)
  ) u_link_up_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (aligned),
    .q     (aligned_sync)
  );

  // CORE SIDE OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crc_errors <= 16'd0;
      refusals <= 16'd0;
      window_errors <= 16'd0;
      rate_is_half <= 1'b0;
      link_up <= 1'b0;
    end else begin
      crc_errors <= crc_gray_sync;
      refusals <= refusal_gray_sync;
      window_errors <= window_gray_sync;
      rate_is_half <= half_sync;
      link_up <= aligned_sync;
    end
  end

endmodule
