// Candidate sort

module sl_sort
  import sl_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         in_strobe,
  input  logic         in_bank,
  input  logic [3:0]   in_index,
  input  wire_track_t  in_track [NUM_WIRE_MATCHERS],
  input  partner_t     first [NUM_WIRE_MATCHERS],
  input  partner_t     second [NUM_WIRE_MATCHERS],
  input  strip_track_t in_slot [NUM_STRIP_SLOTS],

  output logic         out_strobe,
  output logic         out_bank,
  output logic [3:0]   out_index,
  output candidate_t   candidate [2]
);

  localparam int LATENCY = 7;
  localparam int COUNT   = NUM_WIRE_MATCHERS;
  localparam int GROUPS  = COUNT / 4;

  // The key {preferred, code, total layers} leaves the wire point out, because a tie always goes to
  // the lower contender index and so to the lower point. Only an empty entry has a zero key, and its
  // other fields are left as they are.
  typedef struct packed {
    logic [8:0] key;
    logic [3:0] index;
    logic [1:0] slot;
  } entry_t;

  // Mark the cycles of the crossing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LATENCY:1] strobe;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off PINCONNECTEMPTY */
  sl_tag_delay #(.LATENCY(LATENCY)) tag (.*, .bank ());
  /* verilator lint_on PINCONNECTEMPTY */

  // Compare four entries pairwise (01, 02, 03, 12, 13, 23), each bit set when the first is ahead or level
  function automatic logic [5:0] compare_four(entry_t entry [4]);
    return {entry[2].key >= entry[3].key, entry[1].key >= entry[3].key, entry[1].key >= entry[2].key,
            entry[0].key >= entry[3].key, entry[0].key >= entry[2].key, entry[0].key >= entry[1].key};
  endfunction

  // Mark the winner of four, the lower position on a tie
  function automatic logic [3:0] leader_of_four(logic [5:0] ahead);
    logic [3:0] wins;
    wins[0] = ahead[0] && ahead[1] && ahead[2];
    wins[1] = !ahead[0] && ahead[3] && ahead[4];
    wins[2] = !ahead[1] && !ahead[3] && ahead[5];
    wins[3] = !ahead[2] && !ahead[4] && !ahead[5];
    return wins;
  endfunction

  // Select the winner of four as the better of the two pair winners. The test of the lower pair is
  // split into two halves of four inputs, so the select takes two LUT levels after the compare.
  function automatic entry_t select_four(logic [5:0] ahead, entry_t entry [4]);
    entry_t lower, upper;
    logic   zero_leads, one_leads;
    lower      = ahead[0] ? entry[0] : entry[1];
    upper      = ahead[5] ? entry[2] : entry[3];
    zero_leads = ahead[0] && (ahead[5] ? ahead[1] : ahead[2]);
    one_leads  = !ahead[0] && (ahead[5] ? ahead[3] : ahead[4]);
    return zero_leads || one_leads ? lower : upper;
  endfunction

  // Pick the best of four entries, the lower position on a tie
  function automatic entry_t best_of_four(entry_t entry [4]);
    return select_four(compare_four(entry), entry);
  endfunction

  // Form both entries of every contender, where the fallback entry serves when partner 1 shares the
  // excluded slot, with partner 2 if there is one and otherwise with partner 1 and without preference
  entry_t primary [COUNT];
  entry_t fallback [COUNT];

  always_ff @(posedge clk)
    for (int i = 0; i < COUNT; i++) begin
      logic [3:0] first_layers;
      logic [3:0] second_layers;
      first_layers  = 4'(in_track[i].layers) + 4'(in_slot[first[i].slot].layers);
      second_layers = 4'(in_track[i].layers) + 4'(in_slot[second[i].slot].layers);
      primary[i]  <= {1'b1, first[i].threshold, first_layers, 4'(i), first[i].slot};
      fallback[i] <= {1'b0, first[i].threshold, first_layers, 4'(i), first[i].slot};
      if (second[i].threshold != 4'd0)
        fallback[i] <= {1'b1, second[i].threshold, second_layers, 4'(i), second[i].slot};
      if (!in_track[i].valid || first[i].threshold == 4'd0) begin
        primary[i].key  <= '0;
        fallback[i].key <= '0;
      end
    end

  // Find the first candidate
  entry_t group_first [GROUPS];
  entry_t winner;

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      group_first[g] <= best_of_four('{primary[4*g], primary[4*g+1], primary[4*g+2], primary[4*g+3]});

  always_ff @(posedge clk)
    winner <= best_of_four(group_first);

  // Choose each partner for the second candidate once the excluded slot is known. A track without
  // partner 1 already has a zero key in both entries, so only the first candidate is cleared here.
  entry_t choice [COUNT];

  always_comb
    for (int i = 0; i < COUNT; i++) begin
      choice[i] = primary[i].slot == winner.slot ? fallback[i] : primary[i];
      if (4'(i) == winner.index)
        choice[i].key = '0;
    end

  // Compare the choices of each group as they are taken, so that the group select that follows has
  // no compare in front of it
  entry_t     other [COUNT];
  logic [5:0] ahead_second [GROUPS];

  always_ff @(posedge clk)
    if (strobe[3]) begin
      other <= choice;
      for (int g = 0; g < GROUPS; g++)
        ahead_second[g] <= compare_four('{choice[4*g], choice[4*g+1], choice[4*g+2], choice[4*g+3]});
    end

  // Find the best of each group for the second candidate
  entry_t group_second [GROUPS];

  always_ff @(posedge clk)
    for (int g = 0; g < GROUPS; g++)
      group_second[g] <= select_four(ahead_second[g], '{other[4*g], other[4*g+1], other[4*g+2], other[4*g+3]});

  // Keep the track fields until both candidates are fetched
  logic [5:0] point [COUNT];
  logic       charge [COUNT];
  logic [2:0] matcher [NUM_STRIP_SLOTS];

  always_ff @(posedge clk)
    if (strobe[2]) begin
      for (int i = 0; i < COUNT; i++) begin
        point[i]  <= in_track[i].point;
        charge[i] <= in_track[i].charge;
      end
      for (int r = 0; r < NUM_STRIP_SLOTS; r++)
        matcher[r] <= in_slot[r].point[4:2];
    end

  // Fetch the candidate fields
  function automatic candidate_t make_candidate(entry_t entry, logic [5:0] points [COUNT],
                                                logic charges [COUNT], logic [2:0] matchers [NUM_STRIP_SLOTS]);
    candidate_t result;
    result = '0;
    if (entry.key != '0)
      result = {charges[entry.index], points[entry.index][5:1], matchers[entry.slot], entry.key[7:4]};
    return result;
  endfunction

  // Rank the groups for the second candidate, and fetch the fields of every group's best beside it.
  // The group is taken from the loop rather than the entry, so each fetch is a four-way select.
  logic [3:0] second_group;
  candidate_t group_candidate [GROUPS];
  candidate_t first_held;

  always_ff @(posedge clk)
    if (strobe[5]) begin
      second_group <= leader_of_four(compare_four(group_second));
      for (int g = 0; g < GROUPS; g++) begin
        entry_t best;
        best = group_second[g];
        best.index[3:2] = 2'(g);
        group_candidate[g] <= make_candidate(best, point, charge, matcher);
      end
      first_held <= make_candidate(winner, point, charge, matcher);
    end

  // Present both candidates
  always_ff @(posedge clk)
    if (strobe[6]) begin
      candidate_t second_candidate;
      second_candidate = '0;
      for (int g = 0; g < GROUPS; g++)
        if (second_group[g])
          second_candidate |= group_candidate[g];
      candidate[0] <= first_held;
      candidate[1] <= second_candidate;
    end

endmodule
