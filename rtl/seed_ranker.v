// ----------------------------------------------------------------------------
// seed_ranker.v: best matched pair of one seed
// ----------------------------------------------------------------------------

module seed_ranker #(
  parameter integer CANDIDATES = 24
) (
  input  wire                     clk_r1,
  input  wire                     clk_r2,
  input  wire                     clk_r3,
  input  wire [20*CANDIDATES-1:0] results,
  output reg  [19:0]              best
);

  localparam integer GROUPS_1 = (CANDIDATES + 3) / 4;
  localparam integer GROUPS_2 = (GROUPS_1 + 2) / 3;

  // Filler for short groups: invalid with the largest key, so it never wins.
  localparam [19:0] FILLER = 20'h7ffff;

  // Entry: {valid, class[1:0], |dphi|[11:0], sign, pass[3:0]}. The key is
  // {!valid, class, |dphi|}, smaller is better, and the first operand keeps a
  // full tie. Lower candidate indexes always sit in the first operand, so no
  // index travels with the entry.
  function [19:0] pick;
    input [19:0] first;
    input [19:0] second;
    begin
      if ({~second[19], second[18:5]} < {~first[19], first[18:5]}) begin
        pick = second;
      end else begin
        pick = first;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // R1: groups of four
  // --------------------------------------------------------------------------

  wire [80*GROUPS_1-1:0] padded_1;
  reg  [20*GROUPS_1-1:0] rank_1;

  genvar i;
  genvar g;
  generate
    for (i = 0; i < 4 * GROUPS_1; i = i + 1) begin : gen_pad_1
      if (i < CANDIDATES) begin : gen_entry
        assign padded_1[20*i +: 20] = results[20*i +: 20];
      end else begin : gen_filler
        assign padded_1[20*i +: 20] = FILLER;
      end
    end

    for (g = 0; g < GROUPS_1; g = g + 1) begin : gen_rank_1
      always @(posedge clk_r1) begin
        rank_1[20*g +: 20] <= pick(pick(padded_1[80*g +: 20], padded_1[80*g+20 +: 20]),
                                   pick(padded_1[80*g+40 +: 20], padded_1[80*g+60 +: 20]));
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // R2: groups of three
  // --------------------------------------------------------------------------

  wire [60*GROUPS_2-1:0] padded_2;
  reg  [20*GROUPS_2-1:0] rank_2;

  generate
    for (i = 0; i < 3 * GROUPS_2; i = i + 1) begin : gen_pad_2
      if (i < GROUPS_1) begin : gen_entry
        assign padded_2[20*i +: 20] = rank_1[20*i +: 20];
      end else begin : gen_filler
        assign padded_2[20*i +: 20] = FILLER;
      end
    end

    for (g = 0; g < GROUPS_2; g = g + 1) begin : gen_rank_2
      always @(posedge clk_r2) begin
        rank_2[20*g +: 20] <= pick(pick(padded_2[60*g +: 20], padded_2[60*g+20 +: 20]),
                                   padded_2[60*g+40 +: 20]);
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // R3: final pair
  // --------------------------------------------------------------------------

  generate
    if (GROUPS_2 > 1) begin : gen_rank_3
      always @(posedge clk_r3) begin
        best <= pick(rank_2[19:0], rank_2[39:20]);
      end
    end else begin : gen_rank_3_single
      always @(posedge clk_r3) begin
        best <= rank_2[19:0];
      end
    end
  endgenerate

endmodule
