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
  // {!valid, class, |dphi|}, smaller is better, and the lower position keeps
  // a full tie. Lower candidate indexes always sit in lower positions, so no
  // index travels with the entry.
  /* verilator lint_off UNUSEDSIGNAL */
  function [14:0] key;
    input [19:0] entry;
    begin
      key = {~entry[19], entry[18:5]};
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // All pairs are compared at once and the first minimum is selected, which
  // keeps one comparator and one select in each rank stage.
  function [19:0] pick_four;
    input [79:0] entries;
    reg   [14:0] key_0;
    reg   [14:0] key_1;
    reg   [14:0] key_2;
    reg   [14:0] key_3;
    reg          less_10;
    reg          less_20;
    reg          less_30;
    reg          less_21;
    reg          less_31;
    reg          less_32;
    reg   [3:0]  win;
    begin
      key_0   = key(entries[19:0]);
      key_1   = key(entries[39:20]);
      key_2   = key(entries[59:40]);
      key_3   = key(entries[79:60]);
      less_10 = key_1 < key_0;
      less_20 = key_2 < key_0;
      less_30 = key_3 < key_0;
      less_21 = key_2 < key_1;
      less_31 = key_3 < key_1;
      less_32 = key_3 < key_2;
      win[0]  = ~less_10 & ~less_20 & ~less_30;
      win[1]  = less_10 & ~less_21 & ~less_31;
      win[2]  = less_20 & less_21 & ~less_32;
      win[3]  = less_30 & less_31 & less_32;
      pick_four = ({20{win[0]}} & entries[19:0]) |
                  ({20{win[1]}} & entries[39:20]) |
                  ({20{win[2]}} & entries[59:40]) |
                  ({20{win[3]}} & entries[79:60]);
    end
  endfunction

  function [19:0] pick_three;
    input [59:0] entries;
    reg   [14:0] key_0;
    reg   [14:0] key_1;
    reg   [14:0] key_2;
    reg          less_10;
    reg          less_20;
    reg          less_21;
    reg   [2:0]  win;
    begin
      key_0   = key(entries[19:0]);
      key_1   = key(entries[39:20]);
      key_2   = key(entries[59:40]);
      less_10 = key_1 < key_0;
      less_20 = key_2 < key_0;
      less_21 = key_2 < key_1;
      win[0]  = ~less_10 & ~less_20;
      win[1]  = less_10 & ~less_21;
      win[2]  = less_20 & less_21;
      pick_three = ({20{win[0]}} & entries[19:0]) |
                   ({20{win[1]}} & entries[39:20]) |
                   ({20{win[2]}} & entries[59:40]);
    end
  endfunction

  function [19:0] pick_two;
    input [39:0] entries;
    begin
      if (key(entries[39:20]) < key(entries[19:0])) begin
        pick_two = entries[39:20];
      end else begin
        pick_two = entries[19:0];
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
        rank_1[20*g +: 20] <= pick_four(padded_1[80*g +: 80]);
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
        rank_2[20*g +: 20] <= pick_three(padded_2[60*g +: 60]);
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // R3: final pair
  // --------------------------------------------------------------------------

  generate
    if (GROUPS_2 > 1) begin : gen_rank_3
      always @(posedge clk_r3) begin
        best <= pick_two(rank_2[39:0]);
      end
    end else begin : gen_rank_3_single
      always @(posedge clk_r3) begin
        best <= rank_2[19:0];
      end
    end
  endgenerate

endmodule
