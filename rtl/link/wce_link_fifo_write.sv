// Write pointer and room of the flit FIFO, in the module clock.
module wce_link_fifo_write (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       store,
  input  logic       commit,
  input  logic [2:0] read_gray,
  output logic [2:0] write_gray,
  output logic [3:0] entry_write,
  output logic       room
);

  logic [2:0] read_gray_sync;
  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;

  // READ POINTER CROSSING
  wce_sync #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign read_pointer[2] = read_gray_sync[2];
  assign read_pointer[1] = read_gray_sync[2] ^ read_gray_sync[1];
  assign read_pointer[0] = read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0];

  // ROOM AND ENTRY SELECT
  // Every sequenced flit is written to the free entry at the pointer before it
  // is checked. Only the commit after the check makes it visible to the reader.
  assign room = ~((write_pointer[2] != read_pointer[2]) && (write_pointer[1:0] == read_pointer[1:0]));

  for (genvar entry = 0; entry < 4; entry++) begin : entry_select
    assign entry_write[entry] = store & room & (write_pointer[1:0] == 2'(entry));
  end

  // WRITE POINTER
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      write_gray <= 3'd0;
    end else if (commit) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

endmodule
