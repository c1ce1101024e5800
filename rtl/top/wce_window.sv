// Staging window of seven 64-bit slices, each with its own pair of macros.
module wce_window
  import wce_pkg::*;
#(
  parameter int SLOTS = wce_pkg::WINDOW_SLOTS,
  localparam int INDEX_BITS = $clog2(SLOTS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SLOT_BITS-1:0]  west_data,
  input  logic [SLOT_BITS-1:0]  east_data,
  input  logic                  merge_east,
  input  logic                  write_valid,
  input  logic [INDEX_BITS-1:0] write_slot,
  input  logic [INDEX_BITS-1:0] read_slot,
  input  logic                  read_enable,
  input  logic                  select_bypass,
  input  logic                  select_write,
  input  logic                  select_forward,
  input  logic                  select_bank1,
  output logic [SLOT_BITS-1:0]  release_data
);

  for (genvar s = 0; s < SLOT_BITS / 64; s++) begin : gen_slice
    wce_window_slice #(
      .INDEX_BITS (INDEX_BITS)
    ) u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .west_data      (west_data[64*s +: 64]),
      .east_data      (east_data[64*s +: 64]),
      .merge_east     (merge_east),
      .write_valid    (write_valid),
      .write_slot     (write_slot),
      .read_slot      (read_slot),
      .read_enable    (read_enable),
      .select_bypass  (select_bypass),
      .select_write   (select_write),
      .select_forward (select_forward),
      .select_bank1   (select_bank1),
      .release_data   (release_data[64*s +: 64])
    );
  end

  // Two banks of 128 rows hold at most 256 slots.
  window_fits_macros : assert property (@(posedge clk) SLOTS <= 256);

endmodule
