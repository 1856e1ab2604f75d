// Event-frame counter

module grs_frame_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  frame_start,
  output logic [7:0]  frame_last,
  output logic [5:0]  frame_slot,
  output logic [31:0] frame_count,
  output logic        frame_running
);

  localparam int FRAME_WORDS = grs_pkg::FRAME_WORDS;

  // frame_slot is the slot of the word at the tile pins. Word 0 reaches the pins three
  // cycles after the launch compare, and the count leaves reset on the launch slot to
  // put the first word 0 at the pins in the sixth cycle after rst_n rises.
  localparam logic [5:0] LAUNCH_SLOT = 6'(FRAME_WORDS - 3);
  localparam logic [5:0] LAST_SLOT = 6'(FRAME_WORDS - 1);

  logic       launch;
  logic       west_band_frame_start;
  logic       east_band_frame_start;
  logic [7:0] tile_band_frame_start;
  logic [7:0] tile_band_frame_last;

  // count slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_slot <= LAUNCH_SLOT;
    end else if (frame_slot == LAST_SLOT) begin
      frame_slot <= '0;
    end else begin
      frame_slot <= frame_slot + 6'd1;
    end
  end

  // launch frames and count them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch <= 1'b0;
      frame_count <= '0;
      frame_running <= 1'b0;
    end else begin
      launch <= (frame_slot == LAUNCH_SLOT);
      frame_running <= 1'b1;
      if (frame_slot == LAUNCH_SLOT) begin
        frame_count <= frame_count + 32'd1;
      end
    end
  end

  // drive the west and east halves of the band
  always_ff @(posedge clk) begin
    west_band_frame_start <= launch;
    east_band_frame_start <= launch;
  end

  // register next to each tile
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      tile_band_frame_start[t] <= west_band_frame_start;
      tile_band_frame_start[t + 4] <= east_band_frame_start;
    end
  end

  assign frame_start = tile_band_frame_start;

  // mark the cycle before frame_start next to each tile
  // Each copy is a block of its own, so that synthesis keeps eight
  // registers of the same input apart, one beside each tile.
  for (genvar t = 0; t < 8; t++) begin : g_frame_last
    always_ff @(posedge clk) begin
      tile_band_frame_last[t] <= launch;
    end
  end

  assign frame_last = tile_band_frame_last;


endmodule
