// Doorbell credit counters and the release permission go.
module wce_credit (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       db_credit,
  input  logic       release_now,
  input  logic       credit_return,
  input  logic       beat_sent,
  output logic       go,
  output logic [7:0] credits_unused
);

  logic       credit_in;
  logic [7:0] credits_free;    // credits not reserved by a released flit
  logic [8:0] free_before_release;

  // CREDIT INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= db_credit;
    end
  end

  // RESERVATION
  // Every release reserves one credit and the coalescer returns it when the
  // flit opens no beat, so a beat never leaves without a credit and one
  // credit is enough for progress. go is high while a credit is free.
  assign free_before_release = {1'b0, credits_free} + 9'(credit_in) + 9'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_free <= 8'd0;
      go <= 1'b0;
      credits_unused <= 8'd0;
    end else begin
      credits_free <= free_before_release[7:0] - 8'(release_now);
      go <= release_now ? (free_before_release >= 9'd2) : (free_before_release != 9'd0);
      credits_unused <= credits_unused + 8'(credit_in) - 8'(beat_sent);
    end
  end

  logic checks_armed;

  wce_check_arm u_check_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // CHECKS
  beat_has_credit : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !beat_sent || credits_unused != 8'd0);

  release_has_credit : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !release_now || credits_free != 8'd0);

endmodule
