// Four-entry flit FIFO from the module clock to the core clock.
module wce_link_fifo (
  input  logic         module_clk,
  input  logic         module_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         store,
  input  logic [447:0] flit,
  input  logic         commit,
  output logic         room,
  input  logic         flit_read,
  output logic         head_valid,
  output logic [11:0]  head_seq,
  output logic [447:0] flit_data
);

  logic [2:0]        write_gray;
  logic [2:0]        read_gray;
  logic [3:0]        entry_write;
  logic [3:0][447:0] entries;

  wce_link_fifo_write u_write (
    .clk           (module_clk),
    .rst_n         (module_rst_n),
    .store         (store),
    .commit        (commit),
    .read_gray     (read_gray),
    .write_gray    (write_gray),
    .entry_write   (entry_write),
    .room          (room)
  );

  wce_link_fifo_storage u_storage (
    .clk         (module_clk),
    .scan_en     (scan_en),
    .entry_write (entry_write),
    .write_data  (flit),
    .entries     (entries)
  );

  wce_link_fifo_read u_read (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .entries    (entries),
    .write_gray (write_gray),
    .flit_read  (flit_read),
    .read_gray  (read_gray),
    .head_valid (head_valid),
    .head_seq   (head_seq),
    .flit_data  (flit_data)
  );

endmodule
