// One 64-bit slice of the staging window with its two macro banks and channel registers.
module wce_window_slice #(
  parameter int INDEX_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // WRITE
  input  logic [63:0]           west_data,
  input  logic [63:0]           east_data,
  input  logic                  merge_east,
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_slot,

  // READ AND RELEASE
  input  logic [INDEX_BITS-1:0] read_slot,
  input  logic                 read_enable,
  input  logic                  select_bypass,
  input  logic                  select_write,
  input  logic                  select_forward,
  input  logic                  select_bank1,
  output logic [63:0]           release_data
);

  logic [63:0]           bypass_data;
  logic [63:0]           write_data;
  logic                  write_enable;
  logic [INDEX_BITS-1:0] write_slot_held;
  logic [63:0]           forward_data;
  logic [6:0]            write_row;
  logic [6:0]            read_row;
  logic [63:0]           bank0_data;
  logic [63:0]           bank1_data;
  logic [63:0]           release_next;

  // WRITE REGISTER
  assign bypass_data = merge_east ? east_data : west_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= bypass_data;
    write_slot_held <= write_slot;
    forward_data <= write_data;
  end

  // MACRO BANKS
  assign write_row = 7'(write_slot_held[INDEX_BITS-1:1]);
  assign read_row = 7'(read_slot[INDEX_BITS-1:1]);

  wce_sram_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable & ~read_slot[0]),
    .read_address  (read_row),
    .read_data     (bank0_data),
    .write_enable  (write_enable & ~write_slot_held[0]),
    .write_address (write_row),
    .write_data    (write_data)
  );

  wce_sram_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable & read_slot[0]),
    .read_address  (read_row),
    .read_data     (bank1_data),
    .write_enable  (write_enable & write_slot_held[0]),
    .write_address (write_row),
    .write_data    (write_data)
  );

  // RELEASE REGISTER
  always_comb begin
    if (select_bypass) begin
      release_next = bypass_data;
    end else if (select_write) begin
      release_next = write_data;
    end else if (select_forward) begin
      release_next = forward_data;
    end else if (select_bank1) begin
      release_next = bank1_data;
    end else begin
      release_next = bank0_data;
    end
  end

  always_ff @(posedge clk) begin
    release_data <= release_next;
  end

endmodule
