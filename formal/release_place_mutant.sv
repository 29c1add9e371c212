// both copies of the release line side by side on the same pushes
module release_place_mutant (
  input        clk,
  input        reset,
  input [3:0]  push_valid,
  input [47:0] push_tag
);

  wire        true_valid;
  wire [11:0] true_tag;
  wire [47:0] true_held;
  wire [2:0]  true_count;
  wire        mutant_valid;
  wire [11:0] mutant_tag;
  wire [47:0] mutant_held;
  wire [2:0]  mutant_count;

  ct_walk_release_true u_true (
    .clk           (clk),
    .reset         (reset),
    .push_valid    (push_valid),
    .push_tag      (push_tag),
    .release_valid (true_valid),
    .release_tag   (true_tag),
    .held_tags     (true_held),
    .held_count    (true_count)
  );

  ct_walk_release_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .push_valid    (push_valid),
    .push_tag      (push_tag),
    .release_valid (mutant_valid),
    .release_tag   (mutant_tag),
    .held_tags     (mutant_held),
    .held_count    (mutant_count)
  );

  // The premise, taken from the design and not proven here: at most four
  // fenced tags hold fence slots, and a tag keeps its slot until at least the
  // cycle after it has left the line. With tags in the line, the one that left
  // at the last edge still holds a slot, so the line and the pushes share three.
  wire [2:0] pushes = push_valid[0] + push_valid[1] + push_valid[2] + push_valid[3];

  // both copies start from zeros in reset, as the sign-off's mutant proofs do
  always @* if ($initstate) assume (reset && true_held == 48'd0 && mutant_held == 48'd0 && true_tag == 12'd0 &&
                                     mutant_tag == 12'd0 && true_count == 3'd0 && mutant_count == 3'd0 &&
                                     !true_valid && !mutant_valid);
  always @* assume (true_count == 3'd0 ? pushes <= 3'd4 : true_count + pushes <= 3'd3);

  // the released tags, the held tags and the count stay equal
  always @* assert (true_valid == mutant_valid && true_tag == mutant_tag &&
                                      true_count == mutant_count && true_held == mutant_held);

endmodule
