// Simulation model of the kit's scan flop

module SDFHx1_ASAP7_75t_L (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI
);

  // Store the inverse of SI while SE is high, else of D. A rise from low
  // to an unknown clock level makes QN unknown instead of storing data.
  always @(posedge CLK) begin
    QN <= (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
  end

endmodule
