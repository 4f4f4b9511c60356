// Counters bound into zcmp that show where the survivors of the 32-lane mutant draw act.
module zcmp_mutant_probes (
  input logic             clk,

  // SEQUENCER CHECKS
  input logic             check_quadrant,
  input logic             check_pair,
  input logic [7:0]       check_available,
  input logic [7:0]       group_plane,
  input logic [7:0]       group_const,
  input logic [1:0]       half_const,

  // ISSUE STAGE
  input logic             operand_valid,
  input logic [3:0]       operand_slot,
  input logic [23:0]      group6_pixel0,
  input logic [23:0]      group6_pixel1,
  input logic [23:0]      group6_pixel2,
  input logic             group6_fit,
  input logic             issue_enable,
  input logic             issue_busy,
  input logic             tile_valid,
  input logic [3:0]       slot,

  // BACK END
  input logic             back_reset,
  input logic             output_enable,
  input logic             word_valid,
  input logic             meta_write,
  input logic             word_ready,
  input logic             unit_enable,
  input logic             step_enable,
  input logic             step_held
);

  longint quadrant_unavailable = 0;
  longint quadrant_west_unavailable = 0;
  longint quadrant_by_availability = 0;
  longint pair_unavailable = 0;
  longint pair_by_availability = 0;
  longint group6_band = 0;
  longint group6_fit_model = 0;
  longint issue_reset_stale_slot = 0;
  longint output_gate_shut = 0;
  longint output_write_gate_shut = 0;
  longint step_extra_load = 0;
  longint word_ready_low = 0;
  longint word_ready_low_step_held = 0;

  logic issue_busy_before = 1'b0;

  function automatic logic fits(input logic signed [25:0] difference);
    return (difference >= -26'sd32768) & (difference <= 26'sd32767);
  endfunction

  // Inputs change a quarter period after the rising edge, so at the falling edge every signal
  // already holds the value that the next rising edge takes.
  always @(negedge clk) begin
    logic signed [25:0] difference_x;
    logic signed [25:0] difference_y;
    logic               fit_model;
    logic               mutant_fit;

    // QUADRANT DECISIONS (30)
    // The mutant holds the west half's availability at 1, so it acts on every west quadrant
    // checked unavailable.
    if (check_quadrant) begin
      for (int h = 0; h < 2; h++) begin
        if (!check_available[4 * h]) begin
          quadrant_unavailable++;
          if (h == 0) quadrant_west_unavailable++;
          if (&group_plane[4 * h +: 4] && !half_const[h]) quadrant_by_availability++;
        end
      end
    end

    // 2X2 DECISIONS
    if (check_pair) begin
      for (int g = 0; g < 8; g++) begin
        if (!check_available[g]) begin
          pair_unavailable++;
          if (group_plane[g] && !group_const[g]) pair_by_availability++;
        end
      end
    end

    // LANE GROUP 6 FIT (29)
    // Bit 19 is forced on the y difference alone, the second of the two checks.
    difference_x = $signed({2'b00, group6_pixel1}) - $signed({2'b00, group6_pixel0});
    difference_y = $signed({2'b00, group6_pixel2}) - $signed({2'b00, group6_pixel0});
    fit_model = fits(difference_x) & fits(difference_y);
    mutant_fit = fits(difference_x) & ((difference_y | 26'sh80000) >= -26'sd32768) & (difference_y <= 26'sd32767);
    if (operand_valid && operand_slot[2:1] == 2'd3) begin
      if (mutant_fit != group6_fit) group6_band++;
      if (fit_model != group6_fit) group6_fit_model++;
    end

    // ISSUE GATE IN RESET (23)
    // The gate passes this edge only because of the reset when the stage was idle a cycle ago
    // and no tile is offered. The mutant keeps it shut, and the slot keeps its value.
    if (issue_enable && !issue_busy_before && !tile_valid && slot != 4'd0) issue_reset_stale_slot++;
    issue_busy_before = issue_busy;

    // OUTPUT GATE (97)
    if (!output_enable) begin
      output_gate_shut++;
      if (word_valid || meta_write) output_write_gate_shut++;
    end

    // PACKER STEP GATE (109)
    if (unit_enable && !step_enable) step_extra_load++;
    if (!word_ready && !back_reset) begin
      word_ready_low++;
      if (step_held) word_ready_low_step_held++;
    end
  end

  final begin
    $display("PROBES quadrant_unavailable %0d quadrant_west_unavailable %0d quadrant_by_availability %0d pair_unavailable %0d pair_by_availability %0d group6_band %0d group6_fit_model %0d issue_reset_stale_slot %0d output_gate_shut %0d output_write_gate_shut %0d step_extra_load %0d word_ready_low %0d word_ready_low_step_held %0d",
             quadrant_unavailable, quadrant_west_unavailable, quadrant_by_availability, pair_unavailable,
             pair_by_availability, group6_band, group6_fit_model, issue_reset_stale_slot, output_gate_shut,
             output_write_gate_shut, step_extra_load, word_ready_low, word_ready_low_step_held);
  end

endmodule

bind zcmp zcmp_mutant_probes u_mutant_probes (
  .clk             (clk),
  .check_quadrant  (u_evaluator.u_sequencer.check_quadrant),
  .check_pair      (u_evaluator.u_sequencer.check_pair),
  .check_available (u_evaluator.u_sequencer.check_available_q),
  .group_plane     (u_evaluator.u_sequencer.group_plane),
  .group_const     (u_evaluator.u_sequencer.group_const),
  .half_const      (u_evaluator.u_sequencer.gen_decisions_wide.half_const),
  .operand_valid   (u_evaluator.u_issue.operand_valid),
  .operand_slot    (u_evaluator.u_issue.operand_slot),
  .group6_pixel0   (u_evaluator.u_issue.gen_group[6].pixel_q[0]),
  .group6_pixel1   (u_evaluator.u_issue.gen_group[6].pixel_q[1]),
  .group6_pixel2   (u_evaluator.u_issue.gen_group[6].pixel_q[2]),
  .group6_fit      (u_evaluator.u_issue.gen_group[6].operand_fit),
  .issue_enable    (u_evaluator.u_issue.issue_enable_q),
  .issue_busy      (u_evaluator.u_issue.issue_busy),
  .tile_valid      (u_evaluator.u_issue.tile_valid),
  .slot            (u_evaluator.u_issue.slot_q),
  .back_reset      (u_back.reset_logic),
  .output_enable   (u_back.output_enable),
  .word_valid      (u_back.word_valid),
  .meta_write      (u_back.meta_write),
  .word_ready      (u_back.word_ready),
  .unit_enable     (u_back.u_packer.unit_enable),
  .step_enable     (u_back.u_packer.step_enable),
  .step_held       (u_back.u_packer.s2_valid)
);
