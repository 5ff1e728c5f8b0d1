// ============================================================================
// metal_revision.sv : revision field that a metal-only change can set
// ============================================================================
// Every bit has a tie-high and a tie-low cell of its own, and the field reads
// the one that VALUE names. Both cells stay through synthesis and layout, so
// that a later revision moves a bit to the other cell by metal and via
// layers alone, without any cell being added or moved.

module metal_revision #(
  parameter int         WIDTH = 4,
  parameter [WIDTH-1:0] VALUE = '0
) (
  output logic [WIDTH-1:0] value
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H (high));
    (* keep *) TIELOx1_ASAP7_75t_R u_low  (.L (low));

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
