// Victim choice and age update

module ctrl_replacement (
  input  logic [15:0] candidates,
  input  logic [15:0] invalid,
  input  logic [63:0] ages,
  input  logic [15:0] fill_mask,
  input  logic [15:0] hit,
  output logic [15:0] victim,
  output logic        victim_any,
  output logic [63:0] new_ages
);

  logic [15:0] not_older [16];
  logic [15:0] oldest;
  logic [15:0] free_ways;
  logic [15:0] lowest_free;
  logic [15:0] touched;
  logic [3:0]  hit_age;
  logic [15:0] promote_touched;
  logic [15:0] promote;

  // Rank the corrected ages, since an older lookup's update can reorder ways it did not touch
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      for (int other = 0; other < 16; other++) begin
        not_older[way][other] = ages[4*way +: 4] <= ages[4*other +: 4];
      end
    end
  end

  // Find the oldest candidate, ties to the lowest way
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      oldest[way] = candidates[way];
      for (int other = 0; other < 16; other++) begin
        if (other < way) begin
          oldest[way] = oldest[way] & (!candidates[other] || !not_older[way][other]);
        end else if (other > way) begin
          oldest[way] = oldest[way] & (!candidates[other] || not_older[other][way]);
        end
      end
    end
  end

  // Prefer the lowest invalid candidate
  assign free_ways = candidates & invalid;

  always_comb begin
    lowest_free = '0;
    for (int way = 15; way >= 0; way--) begin
      if (free_ways[way]) begin
        lowest_free = 16'(1) << way;
      end
    end
  end

  assign victim = (free_ways != '0) ? lowest_free : oldest;
  assign victim_any = candidates != '0;

  // Age the fill ways that were not older than the way hit or allocated
  assign touched = (hit != '0) ? hit : victim;

  always_comb begin
    hit_age = '0;
    for (int way = 0; way < 16; way++) begin
      hit_age = hit_age | (hit[way] ? ages[4*way +: 4] : 4'd0);
    end
  end

  // Compare a miss against the candidates through the rank matrix instead of the victim's age.
  // The oldest candidate is the victim, so a way is no older than it exactly when it is no
  // older than some candidate, and the victim pick then only clears its own age at the end.
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      if (hit != '0) begin
        promote_touched[way] = ages[4*way +: 4] <= hit_age;
      end else if (free_ways != '0) begin
        promote_touched[way] = (not_older[way] & lowest_free) != '0;
      end else if (candidates != '0) begin
        promote_touched[way] = (not_older[way] & candidates) != '0;
      end else begin
        promote_touched[way] = ages[4*way +: 4] == 4'd0;
      end
      promote[way] = fill_mask[way] && promote_touched[way] && ages[4*way +: 4] != 4'hF;
    end
  end

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      if (touched[way]) begin
        new_ages[4*way +: 4] = 4'd0;
      end else if (promote[way]) begin
        new_ages[4*way +: 4] = ages[4*way +: 4] + 4'd1;
      end else begin
        new_ages[4*way +: 4] = ages[4*way +: 4];
      end
    end
  end

endmodule
