// The selector picks a plane for each of the 20 output slots. When a slot's BIP byte passes, both planes'
// error counts go into the slot's history, and two cycles later one shared decision stage sets the
// slot's plane, so at most one slot is decided per cycle. Payload bytes follow the decided plane, which
// is reported in select_state from the slot's first payload byte, and a word that is not valid on that
// plane is sent as all-ones.

module dps_selector #(
  parameter int HISTORY_DEPTH = 8
) (
  input  logic         clk,
  input  logic [3:0]   clk_bank,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  plane_word_a,
  input  logic [15:0]  plane_word_b,
  input  logic         plane_valid_a,
  input  logic         plane_valid_b,
  input  logic [7:0]   plane_tag,
  input  logic         count_jump,
  input  logic [7:0]   link_alive,
  input  logic [3:0]   holdoff_frames,
  input  logic [7:0]   switch_threshold,
  input  logic [39:0]  force_select,
  input  logic         freeze,
  input  logic         clear,
  output logic [7:0]   chosen_byte,
  output logic [7:0]   chosen_tag,
  output logic [19:0]  select_state,
  output logic [159:0] newest_count
);

  import dps_pkg::*;

  localparam int SUM_BITS  = $clog2(8 * HISTORY_DEPTH + 1);
  localparam int WALK_BITS = $clog2(HISTORY_DEPTH + 1);

  localparam logic [3:0] INVALID_COUNT = 4'd8;

  // Lane tag
  logic [2:0] tag_kind;
  logic [2:0] tag_slot;
  logic [1:0] tag_link;

  assign tag_kind = plane_tag[7:5];
  assign tag_slot = plane_tag[4:2];
  assign tag_link = plane_tag[1:0];

  // Error count of each plane's word, 8 when invalid
  logic [1:0][3:0] word_count;

  assign word_count[0] = (plane_valid_a & ~plane_word_a[WORD_BIP_INVALID])
                         ? plane_word_a[WORD_COUNT_LSB +: 4] : INVALID_COUNT;
  assign word_count[1] = (plane_valid_b & ~plane_word_b[WORD_BIP_INVALID])
                         ? plane_word_b[WORD_COUNT_LSB +: 4] : INVALID_COUNT;

  // Slot state, by link and slot
  logic [3:0][4:0]      slot_plane;
  logic [3:0][4:0]      slot_armed;
  logic [3:0][4:0]      payload_plane;
  logic [3:0][4:0]      slot_committed;
  logic [3:0][4:0][3:0] slot_holdoff;
  logic [3:0][4:0][1:0] slot_force;

  // History banks, by link, plane and slot
  logic [3:0][4:0]                    bank_enable;
  logic [1:0][3:0]                    bank_count;
  logic [1:0][SUM_BITS-1:0]           bank_sum;
  logic [3:0][1:0][4:0][3:0]          history_newest;
  logic [3:0][1:0][4:0][3:0]          history_oldest;
  logic [3:0][1:0][4:0][SUM_BITS-1:0] history_sum;

  // Clear walk, zeros shifted through every history
  logic [WALK_BITS-1:0] walk_count;
  logic                 walk_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_count <= '0;
    end else if (clear) begin
      walk_count <= WALK_BITS'(HISTORY_DEPTH);
    end else if (walk_active) begin
      walk_count <= walk_count - 1'b1;
    end
  end

  assign walk_active = walk_count != '0;

  // BIP byte in, old sums and oldest entries fetched
  logic                          bip_accept;
  logic [1:0][4:0][SUM_BITS-1:0] tagged_sum;
  logic [1:0][4:0][3:0]          tagged_oldest;
  logic                          update_valid;
  logic [1:0]                    update_link;
  logic [2:0]                    update_slot;
  logic [1:0][3:0]               update_count;
  logic [1:0][SUM_BITS-1:0]      update_sum;
  logic [1:0][3:0]               update_oldest;

  assign bip_accept    = (tag_kind == KIND_BIP) & ~freeze & ~clear & ~walk_active;
  assign tagged_sum    = history_sum[tag_link];
  assign tagged_oldest = history_oldest[tag_link];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= bip_accept;
    end
  end

  // Loaded only at BIP bytes, which keeps the sum adders quiet in the payload
  always_ff @(posedge clk) begin
    if (bip_accept) begin
      update_link  <= tag_link;
      update_slot  <= tag_slot;
      update_count <= word_count;
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_fetch
    always_ff @(posedge clk) begin
      if (bip_accept) begin
        update_sum[plane]    <= tagged_sum[plane][tag_slot];
        update_oldest[plane] <= tagged_oldest[plane][tag_slot];
      end
    end
  end

  // History shift and running sums
  for (genvar link = 0; link < 4; link++) begin : g_enable
    for (genvar slot = 0; slot < 5; slot++) begin : g_slot
      assign bank_enable[link][slot] = walk_active
                                       | (update_valid & (update_link == 2'(link)) & (update_slot == 3'(slot)));
    end
  end

  for (genvar plane = 0; plane < 2; plane++) begin : g_update
    assign bank_count[plane] = walk_active ? '0 : update_count[plane];
    assign bank_sum[plane]   = walk_active ? '0 : update_sum[plane] + SUM_BITS'(update_count[plane])
                                                  - SUM_BITS'(update_oldest[plane]);
  end

  for (genvar link = 0; link < 4; link++) begin : g_bank
    dps_selector_bank #(
      .HISTORY_DEPTH (HISTORY_DEPTH),
      .SUM_BITS      (SUM_BITS)
    ) u_bank (
      .clk         (clk_bank[link]),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slot_enable (bank_enable[link]),
      .count_in    (bank_count),
      .sum_in      (bank_sum),
      .newest      (history_newest[link]),
      .oldest      (history_oldest[link]),
      .sum         (history_sum[link])
    );
  end

  // Slot state fetched for the decision
  logic [4:0]               update_link_plane;
  logic [4:0][3:0]          update_link_holdoff;
  logic [4:0][1:0]          update_link_force;
  logic                     decide_valid;
  logic [1:0]               decide_link;
  logic [2:0]               decide_slot;
  logic [1:0][SUM_BITS-1:0] decide_sum;
  logic [1:0]               decide_worse;
  logic                     decide_plane;
  logic [3:0]               decide_holdoff;
  logic [1:0]               decide_force;

  assign update_link_plane   = slot_plane[update_link];
  assign update_link_holdoff = slot_holdoff[update_link];
  assign update_link_force   = slot_force[update_link];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= update_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    decide_link     <= update_link;
    decide_slot     <= update_slot;
    decide_sum      <= bank_sum;
    decide_worse[0] <= update_count[0] > update_count[1];
    decide_worse[1] <= update_count[1] > update_count[0];
    decide_plane    <= update_link_plane[update_slot];
    decide_holdoff  <= update_link_holdoff[update_slot];
    decide_force    <= update_link_force[update_slot];
  end

  // Decision
  logic       current;
  logic       forced;
  logic       forced_plane;
  logic       current_alive;
  logic       other_alive;
  logic       other_clean;
  logic       next_plane;
  logic [3:0] next_holdoff;

  assign current       = decide_plane;
  assign forced        = ^decide_force;
  assign forced_plane  = decide_force[1];
  assign current_alive = link_alive[{current, decide_link}];
  assign other_alive   = link_alive[{~current, decide_link}];
  assign other_clean   = 8'(decide_sum[~current]) <= switch_threshold;

  always_comb begin
    next_plane   = current;
    next_holdoff = decide_holdoff;
    if (forced) begin
      next_plane = forced_plane;
    end else if (!current_alive && other_alive) begin
      next_plane   = ~current;
      next_holdoff = holdoff_frames;
    end else if (decide_holdoff != 4'd0) begin
      next_holdoff = decide_holdoff - 4'd1;
    end else if (decide_worse[current] && other_clean) begin
      next_plane   = ~current;
      next_holdoff = holdoff_frames;
    end
  end

  // Slot state
  // A slot is armed from its BIP byte up to its first payload byte, and a force is applied while it
  // is armed, whether or not that BIP word was taken in. The link's reserved bytes arm it as well,
  // because a counter jump can skip the BIP byte, and so does the jump itself, which can land just
  // before the slot's first payload byte. The jump comes with the last tag of the old count and
  // wins over that tag's payload byte.
  for (genvar link = 0; link < 4; link++) begin : g_state_link
    logic reserved_here;

    assign reserved_here = (tag_kind == KIND_RESERVED) & (tag_link == 2'(link));

    for (genvar slot = 0; slot < 5; slot++) begin : g_state_slot
      localparam int INDEX = 5 * link + slot;

      logic decide_here;
      logic arm_here;
      logic payload_here;
      logic forced_now;

      assign slot_force[link][slot] = force_select[2 * INDEX +: 2];
      assign decide_here  = decide_valid & ~clear & (decide_link == 2'(link)) & (decide_slot == 3'(slot));
      assign arm_here     = count_jump | reserved_here | ((tag_kind == KIND_BIP) & (tag_link == 2'(link))
                                             & (tag_slot == 3'(slot)));
      assign payload_here = (tag_kind == KIND_PAYLOAD) & (tag_link == 2'(link)) & (tag_slot == 3'(slot));

      // An armed slot's payload byte already takes the force, which covers a force that arrives,
      // or a jump that lands, in the cycle before that byte
      assign forced_now = slot_armed[link][slot] & ^slot_force[link][slot];
      assign payload_plane[link][slot] = forced_now ? slot_force[link][slot][1] : slot_plane[link][slot];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_plane[link][slot]     <= 1'b0;
          slot_armed[link][slot]     <= 1'b0;
          slot_committed[link][slot] <= 1'b0;
        end else if (decide_here) begin
          slot_plane[link][slot] <= next_plane;
          slot_armed[link][slot] <= 1'b1;
        end else if (payload_here) begin
          slot_plane[link][slot]     <= payload_plane[link][slot];
          slot_committed[link][slot] <= payload_plane[link][slot];
          slot_armed[link][slot]     <= count_jump;
        end else begin
          if (arm_here) begin
            slot_armed[link][slot] <= 1'b1;
          end
          if (forced_now) begin
            slot_plane[link][slot] <= slot_force[link][slot][1];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_holdoff[link][slot] <= '0;
        end else if (clear) begin
          slot_holdoff[link][slot] <= '0;
        end else if (decide_here) begin
          slot_holdoff[link][slot] <= next_holdoff;
        end
      end

      assign select_state[INDEX] = slot_committed[link][slot];

      for (genvar plane = 0; plane < 2; plane++) begin : g_plane
        assign newest_count[4 * (20 * plane + INDEX) +: 4] = history_newest[link][plane][slot];
      end
    end
  end

  // Chosen byte
  logic [4:0] tagged_plane;
  logic       chosen_plane;

  assign tagged_plane = payload_plane[tag_link];
  assign chosen_plane = tagged_plane[tag_slot];

  always_ff @(posedge clk) begin
    if (chosen_plane) begin
      chosen_byte <= plane_valid_b ? plane_word_b[7:0] : 8'hFF;
    end else begin
      chosen_byte <= plane_valid_a ? plane_word_a[7:0] : 8'hFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_tag <= '0;
    end else begin
      chosen_tag <= plane_tag;
    end
  end

endmodule
