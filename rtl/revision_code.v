// ----------------------------------------------------------------------------
// revision_code.v: ID revision byte from tie cells
// ----------------------------------------------------------------------------

// One tie cell a bit, so that a metal-only change can move a bit's net to a
// tie of the other value. Synthesis keeps the cells.
module revision_code #(
  parameter [7:0] REVISION = 8'h04
) (
  output wire [7:0] revision
);

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : gen_bit
      if (REVISION[bit_index]) begin : gen_high
        sg13g2_tiehi u_tie (
          .L_HI (revision[bit_index])
        );
      end else begin : gen_low
        sg13g2_tielo u_tie (
          .L_LO (revision[bit_index])
        );
      end
    end
  endgenerate

endmodule
