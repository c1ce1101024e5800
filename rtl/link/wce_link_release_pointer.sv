// Release pointer from the core clock to the module clock, and core_ready.
module wce_link_release_pointer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [11:0] rel_ptr,
  input  logic        module_clk,
  input  logic        module_rst_n,
  output logic [11:0] rel_ptr_sync,
  output logic        core_ready
);

  localparam int SETTLE_CLOCKS = 64;

  logic [11:0] pointer_gray;
  logic [11:0] pointer_gray_sync;
  logic [11:0] pointer_binary;
  logic [5:0]  settle_count;

  // CORE SIDE GRAY REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer_gray <= 12'd0;
    end else begin
      pointer_gray <= rel_ptr ^ (rel_ptr >> 1);
    end
  end

  // CROSSING
  wce_sync #(
    .WIDTH (12)
  ) u_pointer_sync (
    .clk   (module_clk),
    .rst_n (module_rst_n),
    .d     (pointer_gray),
    .q     (pointer_gray_sync)
  );

  for (genvar position = 0; position < 12; position++) begin : gray_decode
    assign pointer_binary[position] = ^pointer_gray_sync[11:position];
  end

  always_ff @(posedge module_clk) begin
    if (!module_rst_n) begin
      rel_ptr_sync <= 12'd0;
    end else begin
      rel_ptr_sync <= pointer_binary;
    end
  end

  // CORE READY
  // Held low for 64 module clocks after the core reset is released here, so
  // that flits sent before the sender saw core_ready fall are still refused.
  always_ff @(posedge module_clk) begin
    if (!module_rst_n) begin
      settle_count <= 6'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      settle_count <= settle_count + 6'd1;
      if (settle_count == 6'(SETTLE_CLOCKS - 1)) begin
        core_ready <= 1'b1;
      end
    end
  end

endmodule
