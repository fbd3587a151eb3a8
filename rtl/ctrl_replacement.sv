// Victim choice and age update

module ctrl_replacement (
  input  logic [15:0] candidates,
  input  logic [15:0] invalid,
  input  logic [15:0] young,
  input  logic [63:0] bank_ages,
  input  logic [63:0] ages,
  input  logic [15:0] fill_mask,
  input  logic [15:0] hit,
  output logic [15:0] victim,
  output logic        victim_any,
  output logic [63:0] new_ages
);

  logic [15:0] not_older [16];
  logic [15:0] aged;
  logic [15:0] oldest;
  logic [15:0] free_ways;
  logic [15:0] lowest_free;
  logic [15:0] lowest_candidate;
  logic [3:0]  hit_age;
  logic [15:0] promote;

  // Rank the ages as the bank read them. Pending updates only zero the ways they touch and
  // age the others alike, so those ways are left out instead of waiting for corrected ages.
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      for (int other = 0; other < 16; other++) begin
        not_older[way][other] = bank_ages[4*way +: 4] <= bank_ages[4*other +: 4];
      end
    end
  end

  assign aged = candidates & ~young;

  // Find the oldest candidate, ties to the lowest way
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      oldest[way] = aged[way];
      for (int other = 0; other < 16; other++) begin
        if (other < way) begin
          oldest[way] = oldest[way] & (!aged[other] || !not_older[way][other]);
        end else if (other > way) begin
          oldest[way] = oldest[way] & (!aged[other] || not_older[other][way]);
        end
      end
    end
  end

  // Prefer the lowest invalid candidate
  assign free_ways = candidates & invalid;

  always_comb begin
    lowest_free = '0;
    lowest_candidate = '0;
    for (int way = 15; way >= 0; way--) begin
      if (free_ways[way]) begin
        lowest_free = 16'(1) << way;
      end
      if (candidates[way]) begin
        lowest_candidate = 16'(1) << way;
      end
    end
  end

  always_comb begin
    if (free_ways != '0) begin
      victim = lowest_free;
    end else if (aged != '0) begin
      victim = oldest;
    end else begin
      victim = lowest_candidate;
    end
  end

  assign victim_any = candidates != '0;

  // On a hit, age the ways that were not older than the hit way
  always_comb begin
    hit_age = '0;
    for (int way = 0; way < 16; way++) begin
      hit_age = hit_age | (hit[way] ? ages[4*way +: 4] : 4'd0);
    end
  end

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      promote[way] = ages[4*way +: 4] <= hit_age;
    end
  end

  // On an allocation, age every other fill way, since the victim was the oldest candidate
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      if (hit != '0) begin
        if (hit[way]) begin
          new_ages[4*way +: 4] = 4'd0;
        end else if (fill_mask[way] && promote[way] && ages[4*way +: 4] != 4'hF) begin
          new_ages[4*way +: 4] = ages[4*way +: 4] + 4'd1;
        end else begin
          new_ages[4*way +: 4] = ages[4*way +: 4];
        end
      end else begin
        if (victim[way]) begin
          new_ages[4*way +: 4] = 4'd0;
        end else if (fill_mask[way] && ages[4*way +: 4] != 4'hF) begin
          new_ages[4*way +: 4] = ages[4*way +: 4] + 4'd1;
        end else begin
          new_ages[4*way +: 4] = ages[4*way +: 4];
        end
      end
    end
  end

endmodule
