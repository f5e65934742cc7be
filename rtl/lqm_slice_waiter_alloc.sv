// Waiter record allocator: free bitmap and the lowest free record of each SRAM.
// The candidates are registers, so the update stage only selects one of them.
// When a candidate is taken we load the lowest free record above it, found a
// cycle early from the bitmap with the candidate masked out, and a freed
// record replaces a candidate when it is lower.
module lqm_slice_waiter_alloc (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           checks_on,
  input  logic           take,
  input  logic           take_sram,
  input  logic           give,
  input  logic [7:0]     give_record,
  output logic [1:0]     candidate_valid,
  output logic [1:0][6:0] candidate
);

  logic [1:0][127:0] free_map;
  logic [1:0][127:0] remaining;
  logic [1:0]        remaining_valid;
  logic [1:0][6:0]   remaining_lowest;

  // lowest set bit of 128 in two levels: group of eight, then bit in group
  function automatic logic [7:0] lowest_set(input logic [127:0] bits);
    logic [15:0] group_any;
    logic [15:0][2:0] group_lowest;
    logic [3:0] group;
    logic found;
    group_any = '0;
    group_lowest = '0;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[8*g +: 8];
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_lowest[g] = 3'(b);
        end
      end
    end
    group = '0;
    found = |group_any;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {found, group, group_lowest[group]};
  endfunction

  for (genvar s = 0; s < 2; s++) begin : g_sram
    always_comb begin
      remaining[s] = free_map[s];
      remaining[s][candidate[s]] = 1'b0;
      {remaining_valid[s], remaining_lowest[s]} = lowest_set(remaining[s]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_map[s] <= '1;
        candidate_valid[s] <= 1'b1;
        candidate[s] <= '0;
      end else if (take && take_sram == s[0]) begin
        free_map[s][candidate[s]] <= 1'b0;
        candidate_valid[s] <= remaining_valid[s];
        candidate[s] <= remaining_lowest[s];
      end else if (give && give_record[7] == s[0]) begin
        free_map[s][give_record[6:0]] <= 1'b1;
        if (!candidate_valid[s] || give_record[6:0] < candidate[s]) begin
          candidate_valid[s] <= 1'b1;
          candidate[s] <= give_record[6:0];
        end
      end
    end
  end

  // one op a cycle updates the allocator, so a take and a give never meet
  // self-checks, enabled by the slice once it has been reset
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(take && give));
      assert (!take || candidate_valid[take_sram]);
      assert (!give || !free_map[give_record[7]][give_record[6:0]]);
    end
  end

endmodule
