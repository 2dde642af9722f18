// Stray result beats forced into tile 0's result input at the bench's request.
module psu_stray_source
  import psu_pkg::*;
(
  input logic clk
);

  // Bound into every tile, but only tile 0 takes part. Its path ends the same
  // way in the RTL and in the netlists, where the tile instance has an
  // escaped name, so the path is matched rather than referenced.
  localparam string TILE_ZERO = "g_tile[0].u_tile.u_stray_source";

  string path;
  logic active = 1'b0;
  logic beat_valid = 1'b0;
  logic [KCODE_BITS-1:0] beat_k = '0;
  logic [RESULT_BITS-1:0] beat_data = '0;
  int pause = 0;                      // idle cycles left before the next beat

  // The force is never released, because Verilator leaves a released net at
  // its forced value when a constant drives it. Between beats the forced
  // values are those of the tie-off.
  initial begin
    path = $sformatf("%m");
    if (path.len() >= TILE_ZERO.len() && path.substr(path.len() - TILE_ZERO.len(), path.len() - 1) == TILE_ZERO) begin
      active = 1'b1;
      psu_tb.stray_sources++;
      $display("stray source at %s", path);
      force psu_tile.res_in_valid = beat_valid;
      force psu_tile.res_in_k = beat_k;
      force psu_tile.res_in_data = beat_data;
    end
  end

  // DRIVE
  // Beats change at falling edges, so the tile samples each one at the next
  // rising edge.
  always @(negedge clk) begin
    if (active) begin
      beat_valid = 1'b0;
      beat_k = '0;
      beat_data = '0;
      if (psu_tb.stray_wanted > 0 && pause > 0) begin
        pause--;
      end else if (psu_tb.stray_wanted > 0) begin
        beat_valid = 1'b1;
        beat_k = KCODE_BITS'(psu_tb.stray_sent % 4);
        beat_data = RESULT_BITS'({$urandom, $urandom});
        pause = $urandom_range(psu_tb.stray_spacing);
        psu_tb.stray_wanted--;
        psu_tb.stray_sent++;
      end
    end
  end

endmodule

bind psu_tile psu_stray_source u_stray_source (.clk);
