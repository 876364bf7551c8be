// Output formatter. Every core cycle the selector hands us one byte with its lane tag, and we
// put it in its link's frame: the framing word, the BIP-8 of each slot over the previous output
// frame, zero on reserved bytes and the payload as it comes. Each link has a core-side byte
// register with a toggle, and a nibble register on clk_out that sends the high nibble at the
// first edge that sees the toggle change and the low nibble at the next.

module dps_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_chip_n,
  input  logic [7:0]  chosen_byte,
  input  logic [7:0]  chosen_tag,
  input  logic        divider_next,
  input  logic        clk_out,
  input  logic        rst_out_n,
  output logic [15:0] tx_nibble
);

  import dps_pkg::*;

  logic [2:0] kind;
  logic [2:0] slot;
  logic [1:0] link;

  assign kind = chosen_tag[7:5];
  assign slot = chosen_tag[4:2];
  assign link = chosen_tag[1:0];

  // BIP-8 accumulators
  logic [7:0] parity [LINKS][SLOTS];

  for (genvar link_index = 0; link_index < LINKS; link_index++) begin : g_parity_link
    for (genvar slot_index = 0; slot_index < SLOTS; slot_index++) begin : g_parity_slot
      logic selected;

      assign selected = link == 2'(link_index) && slot == 3'(slot_index);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          parity[link_index][slot_index] <= 8'h00;
        end else if (selected && kind == KIND_BIP) begin
          parity[link_index][slot_index] <= 8'h00;
        end else if (selected && kind == KIND_PAYLOAD) begin
          parity[link_index][slot_index] <= parity[link_index][slot_index] ^ chosen_byte;
        end
      end
    end
  end

  // Outgoing byte
  logic [7:0] out_byte;

  always_comb begin
    case (kind)
      KIND_FRAMING_HIGH: out_byte = FRAMING_HIGH;
      KIND_FRAMING_LOW:  out_byte = FRAMING_LOW;
      KIND_BIP:          out_byte = parity[link][slot];
      KIND_PAYLOAD:      out_byte = chosen_byte;
      default:           out_byte = 8'h00;
    endcase
  end

  // Output clock phase
  // This copy of the clock root's divider register takes the same input under the same reset, so
  // clk_out rises at the coming core edge exactly when divider_next is high and the copy is low.
  logic divider_copy;
  logic clk_out_rising;

  always_ff @(posedge clk or negedge rst_chip_n) begin
    if (!rst_chip_n) begin
      divider_copy <= 1'b0;
    end else begin
      divider_copy <= divider_next;
    end
  end

  assign clk_out_rising = divider_next & ~divider_copy;

  // Pipeline fill
  // The read pipeline's tags reset to link 0's framing byte, so we load nothing until the tag of
  // the first read after reset arrives, four edges after the release.
  logic [3:0] pipeline_filled;
  logic       tag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_filled <= '0;
    end else begin
      pipeline_filled <= {pipeline_filled[2:0], 1'b1};
    end
  end

  assign tag_valid = pipeline_filled[3];

  // Staging
  // A byte that would load on a clk_out rising edge waits here and loads at the next edge, which
  // is never a rising one. Every byte register then changes between clk_out edges, which keeps a
  // full core cycle of setup and hold on each crossing and lets zero-delay simulation agree with
  // the silicon.
  logic       direct_load;
  logic       staged_valid;
  logic [1:0] staged_link;
  logic [7:0] staged_byte;

  assign direct_load = tag_valid & ~clk_out_rising;

  always_ff @(posedge clk) begin
    staged_byte <= out_byte;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_link  <= '0;
    end else begin
      staged_valid <= tag_valid & clk_out_rising;
      staged_link  <= link;
    end
  end

  // Per-link byte register and toggle
  // The toggle keeps its value through a core reset, so the reset itself never looks like a byte
  // to the clk_out side.
  logic [LINKS-1:0][7:0] link_byte;
  logic [LINKS-1:0]      link_toggle;

  for (genvar index = 0; index < LINKS; index++) begin : g_link
    logic direct;
    logic load;

    // A staged byte and a direct byte of the same link meet only after a lock, and the newer wins
    assign direct = direct_load && link == 2'(index);
    assign load   = direct || (staged_valid && staged_link == 2'(index));

    always_ff @(posedge clk) begin
      if (load) begin
        link_byte[index] <= direct ? out_byte : staged_byte;
      end
    end

    always_ff @(posedge clk or negedge rst_chip_n) begin
      if (!rst_chip_n) begin
        link_toggle[index] <= 1'b0;
      end else if (load) begin
        link_toggle[index] <= ~link_toggle[index];
      end
    end

    // Output nibble on clk_out
    logic       toggle_seen;
    logic       low_pending;
    logic [3:0] nibble;

    // Samples the toggle through an output reset as well, so the first edge after release can
    // already find a byte boundary.
    always_ff @(posedge clk_out) begin
      toggle_seen <= link_toggle[index];
    end

    always_ff @(posedge clk_out or negedge rst_out_n) begin
      if (!rst_out_n) begin
        nibble      <= 4'h0;
        low_pending <= 1'b0;
      end else if (link_toggle[index] != toggle_seen) begin
        nibble      <= link_byte[index][7:4];
        low_pending <= 1'b1;
      end else if (low_pending) begin
        nibble      <= link_byte[index][3:0];
        low_pending <= 1'b0;
      end else begin
        nibble      <= 4'h0;
      end
    end

    assign tx_nibble[4 * index +: 4] = nibble;
  end

  // No load on clk_out edges
  // Sampled values at a core edge describe the edge before, so a rise of clk_out seen here
  // happened on the previous edge, and the byte registers must have held on that same edge.
  assert property (@(posedge clk) disable iff (!rst_n)
                   $rose(clk_out) |-> $stable(link_toggle) && $stable(link_byte))
    else $error("formatter byte register loaded on a clk_out rising edge");

endmodule
