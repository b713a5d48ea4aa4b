#!/usr/bin/env bash
# Proofs behind two mutants of xpf_reasm_side that no bench can catch (an end taken outside a frame,
# and receiving set in every cycle after a reset or clear), in two steps. The deframer is shown to offer
# a start only outside a frame and a word, end or abort only inside one. Under that order, the signals
# of xpf_reasm_side that either mutant changes are shown to equal the design's wherever they are used.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs/frame_order
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp

# buffer contents play no part in the order, so the macro wrapper returns any data
cat > "$out/sram_free.sv" <<'SV'
module xpf_sram_sp_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_code,
  output logic        bist_fail
);

  (* anyseq *) logic [31:0] any_data;

  assign rdata = any_data;
  assign bist_fail = 1'b0;

endmodule
SV

python3 - rtl/xpf_deframer.sv "$out/deframer_order.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
checks = """
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // symbol spacing
  // The input pairs symbols at least four cycles apart (see the spacing proof), and the canceller
  // and slicer only delay the strobe, so no symbol follows another within three cycles.
  logic [2:0] recent = '0;

  always_ff @(posedge clk) begin
    recent <= {recent[1:0], dec_valid};
  end

  // frame state seen by the reader of the stream
  logic stream_open = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (clear) begin
      stream_open <= 1'b0;
    end else if (df_valid && df_ready) begin
      stream_open <= (df_kind == KIND_START) || (df_kind == KIND_WORD);
    end
  end

  logic       open_after_offer;
  logic       open_after_markers;
  logic [7:0] entry_word;

  assign open_after_offer = df_valid ? ((df_kind == KIND_START) || (df_kind == KIND_WORD)) : stream_open;
  assign open_after_markers = open_after_offer ^ marker_count[0];
  assign entry_word = entry_ptr[8:1];

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (dec_valid) begin
      assume (recent == 3'd0);
    end

    if (started) begin
      if (df_valid && df_kind == KIND_START) begin
        assert (!stream_open);
      end
      if (df_valid && df_kind != KIND_START) begin
        assert (stream_open);
      end

      // frame state against the marker queue
      assert ({1'b0, marker_count} + 4'(open_after_markers) <= 4'd4);
      assert (!(frame_open && close_pending));
      assert ((frame_open || close_pending) == open_after_markers);
      if (!open_after_markers) begin
        assert (!entry_valid);
        assert (!entry_ptr[0]);
      end
      if (marker_count == 3'd0 && !open_after_offer) begin
        assert (entry_word == read_ptr);
      end
      if (marker_count != 3'd0 && !open_after_offer) begin
        assert (marker_tag[marker_rd[1:0]] == read_ptr);
      end
      assert ({1'b0, entry_word - read_ptr, entry_ptr[0]} + 10'(entry_valid) <= 10'd256);

      // reads in flight
      assert ({read_second, read_pipe, read_half} == 7'b0_000_000
              || {read_second, read_pipe, read_half} == 7'b1_001_000
              || {read_second, read_pipe, read_half} == 7'b0_011_001
              || {read_second, read_pipe, read_half} == 7'b0_110_010
              || {read_second, read_pipe, read_half} == 7'b0_100_100);
      if (read_second || read_pipe != 3'd0) begin
        assert (!df_valid);
        assert (stream_open);
      end

      // header against the open frame
      if (header_done) begin
        assert (recent[0]);
        assert (position_valid);
        assert (position_next == POS_HEADER_LAST + 11'd1);
        assert (!frame_open);
      end
      if (frame_open) begin
        assert (position_valid);
        assert (position_next > POS_HEADER_LAST || position_next == 11'd0);
      end
    end
  end

  // queued markers
  for (genvar slot = 0; slot < MARKER_DEPTH; slot++) begin : g_marker
    logic [1:0] index;
    logic [1:0] next_index;
    logic [1:0] kind;
    logic [7:0] tag;

    assign index = marker_rd[1:0] + 2'(slot);
    assign next_index = index + 2'd1;
    assign kind = marker_kind[index];
    assign tag = marker_tag[index];

    always_comb begin
      if (started && 3'(slot) < marker_count) begin
        assert (kind != KIND_WORD);
        assert ((kind == KIND_START) == (open_after_offer == slot[0]));
        assert (tag - read_ptr <= entry_word - read_ptr);
        if (3'(slot) + 3'd1 < marker_count) begin
          assert (tag - read_ptr <= marker_tag[next_index] - read_ptr);
          if (marker_kind[next_index] == KIND_START) begin
            assert (marker_tag[next_index] == tag);
          end
        end else if (!open_after_markers) begin
          assert (tag == entry_word);
        end
      end
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks + tail)
PY

cat > "$out/deframer_order.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang deframer_order.sv sram_free.sv --top xpf_deframer
prep -top xpf_deframer
async2sync

[files]
$out/deframer_order.sv
$out/sram_free.sv
SBY

python3 - rtl/xpf_reasm_side.sv "$out/side_shadow.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
shadow = """
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // deframer stream order, proved of xpf_deframer above
  logic stream_open = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (clear) begin
      stream_open <= 1'b0;
    end else if (transfer) begin
      stream_open <= (df_kind == KIND_START) || (df_kind == KIND_WORD);
    end
  end

  // end taken outside a frame
  logic take_end_anywhere;

  assign take_end_anywhere = event_valid && (event_kind == KIND_END);

  // receiving set in every cycle that the reset and clear leave alone
  logic receiving_kept;
  logic take_word_kept;
  logic take_end_kept;
  logic take_abort_kept;
  logic room_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving_kept <= 1'b0;
    end else if (clear) begin
      receiving_kept <= 1'b0;
    end else begin
      receiving_kept <= 1'b1;
    end
  end

  assign take_word_kept  = event_valid && (event_kind == KIND_WORD) && receiving_kept;
  assign take_end_kept   = event_valid && (event_kind == KIND_END) && receiving_kept;
  assign take_abort_kept = event_valid && (event_kind == KIND_ABORT) && receiving_kept;

  always_comb begin
    if (!df_valid) begin
      room_kept = word_room && descriptor_room;
    end else begin
      case (df_kind)
        KIND_WORD:  room_kept = word_room || !receiving_kept;
        KIND_START: room_kept = descriptor_room;
        default:    room_kept = 1'b1;
      endcase
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (df_valid && df_kind == KIND_START) begin
      assume (!stream_open);
    end
    if (df_valid && df_kind != KIND_START) begin
      assume (stream_open);
    end

    if (started) begin
      assert (take_end_anywhere == take_end);
      assert (take_word_kept == take_word);
      assert (take_end_kept == take_end);
      assert (take_abort_kept == take_abort);
      if (!transfer && !event_valid) begin
        assert (room_kept == room);
      end

      // receiver against the stream
      if (receiving) begin
        assert (receiving_kept);
      end
      if (df_ready) begin
        assert (!event_valid);
      end
      if (!event_valid) begin
        assert (receiving == stream_open);
      end else if (event_kind == KIND_START) begin
        assert (!receiving);
        assert (stream_open);
      end else begin
        assert (receiving);
        assert (stream_open == (event_kind == KIND_WORD));
      end
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + shadow + tail)
PY

cat > "$out/side_mutants.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang side_shadow.sv --top xpf_reasm_side
prep -top xpf_reasm_side
async2sync

[files]
$out/side_shadow.sv
SBY

status=0
for proof in deframer_order side_mutants; do
    if sby -f "$out/$proof.sby" > "$out/$proof.log" 2>&1 && grep -q "DONE (PASS" "$out/$proof.log"; then
        echo "frame_order: $proof proved"
    else
        tail -n 20 "$out/$proof.log"
        echo "frame_order: $proof not proved"
        status=1
    fi
done
exit "$status"
