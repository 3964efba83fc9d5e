// Selector that pops the pair queues and forwards each pair from its group's selected copy.
module aps_select (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   mode,
  input  logic [19:0]  slot_enable,
  input  logic [99:0]  slot_group,
  input  logic [19:0]  sel_protect,

  input  logic         wk_head_valid,
  input  logic [131:0] wk_head_data,
  input  logic [4:0]   wk_head_slot,
  input  logic         pt_head_valid,
  input  logic [131:0] pt_head_data,
  input  logic [4:0]   pt_head_slot,
  output logic         wk_pop,
  output logic         pt_pop,

  output logic         out_valid,
  output logic [131:0] out_data,
  output logic [4:0]   out_slot
);

  // SELECTION PER SLOT
  logic [19:0] protect_of;
  logic [31:0] group_protect;
  logic [31:0] slot_protect;

  assign group_protect = {12'd0, sel_protect};
  assign slot_protect = {12'd0, protect_of};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protect_of <= '0;
    end else begin
      for (int s = 0; s < 20; s++)
        protect_of[s] <= slot_enable[s] & group_protect[slot_group[5 * s +: 5]];
    end
  end

  // POPS
  wire working_alone = mode == 2'd1;
  wire protect_alone = mode == 2'd2;
  wire aligned = mode == 2'd3;
  wire both_heads = wk_head_valid & pt_head_valid;

  assign wk_pop = (working_alone & wk_head_valid) | (aligned & both_heads);
  assign pt_pop = (protect_alone & pt_head_valid) | (aligned & both_heads);

  // Heads with different slots mean the copies are no longer aligned, and the working pair is forwarded.
  wire take_protect = protect_alone | (aligned & slot_protect[wk_head_slot] & (wk_head_slot == pt_head_slot));

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= wk_pop | pt_pop;
  end

  always_ff @(posedge clk) begin
    out_data <= take_protect ? pt_head_data : wk_head_data;
    out_slot <= take_protect ? pt_head_slot : wk_head_slot;
  end

endmodule
