#!/usr/bin/env bash
# Proof that every pair length pushed to the egress has bits 4 to 0 clear, in two steps. The deframer
# is shown to offer an end only after a multiple of 32 words since its start, and under that stream
# the reassembly is shown to push only such lengths.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs/length_multiple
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

python3 - rtl/xpf_deframer.sv "$out/deframer_length.sv" <<'PY'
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

  // positions carry their class, as the frame sync assigns it
  // The canceller and slicer pass class and position on through the same registers. That path is
  // read from the RTL and not proved here.
  function automatic logic [1:0] class_of(input logic [10:0] position);
    if (position[10:5] == 6'd0) begin
      return 2'd1;
    end else if (position[10:4] == 7'd2) begin
      return CLASS_HEADER;
    end
    return CLASS_PAYLOAD;
  endfunction

  // words of the frame being read and written
  logic [7:0] open_tag;
  logic [7:0] reader_tag;
  logic [4:0] words_out;
  logic [8:0] entries_since_open;
  logic [4:0] words_in_flight;
  logic [4:0] words_read;
  logic [1:0] last_slot;

  always_ff @(posedge clk) begin
    if (open_now) begin
      open_tag <= entry_ptr[8:1];
    end
    if (marker_pop && marker_kind[marker_head] == KIND_START) begin
      reader_tag <= marker_tag[marker_head];
    end
  end

  always_ff @(posedge clk) begin
    if (df_valid && df_ready && df_kind == KIND_START) begin
      words_out <= '0;
    end else if (df_valid && df_ready && df_kind == KIND_WORD) begin
      words_out <= words_out + 5'd1;
    end
  end

  assign entries_since_open = entry_ptr + 9'(entry_valid) - {open_tag, 1'b0};
  assign words_in_flight = 5'((read_pipe != 3'd0 && !read_second) || (df_valid && df_kind == KIND_WORD));
  assign words_read = 5'(read_ptr - reader_tag);
  assign last_slot = marker_wr[1:0] - 2'd1;

  always_comb begin
    if (dec_valid) begin
      assume (dec_class == class_of(dec_pos));
    end

    if (started) begin
      if (df_valid && df_kind == KIND_END) begin
        assert (words_out == 5'd0);
      end

      // writer
      if (entry_valid) begin
        assert (recent[1:0] != 2'd0);
      end
      if (frame_open) begin
        assert (pack_width == 4'd2 || pack_width == 4'd4 || pack_width == 4'd6 || pack_width == 4'd8 || pack_width == 4'd10);
        assert (position_next >= POS_HEADER_LAST + 11'd1 && position_next <= POS_LAST);
        assert ({2'b00, entries_since_open, 5'd0} + 16'(pack_fill) == 16'(position_next - POS_HEADER_LAST - 11'd1) * 16'(pack_width));
        if (!recent[0]) begin
          assert (pack_emit == pack_total[5]);
        end
      end
      if (close_pending && close_kind == KIND_END) begin
        assert (entries_since_open[5:0] == 6'd0);
      end
      if (frame_open || close_pending) begin
        if (marker_count != 3'd0) begin
          assert (marker_kind[last_slot] == KIND_START);
          assert (marker_tag[last_slot] == open_tag);
        end else begin
          assert (reader_tag == open_tag);
        end
      end

      // reader
      if (df_valid && df_kind == KIND_START) begin
        assert (read_ptr == reader_tag);
      end else if (stream_open) begin
        assert (words_out + words_in_flight == words_read);
      end
    end
  end

  for (genvar slot = 0; slot < MARKER_DEPTH; slot++) begin : g_length
    logic [1:0] index;
    logic [1:0] before_index;

    assign index = marker_rd[1:0] + 2'(slot);
    assign before_index = index - 2'd1;

    always_comb begin
      if (started && 3'(slot) < marker_count && marker_kind[index] == KIND_END) begin
        if (slot == 0) begin
          assert (5'(marker_tag[index] - reader_tag) == 5'd0);
        end else begin
          assert (5'(marker_tag[index] - marker_tag[before_index]) == 5'd0);
        end
      end
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks + tail)
PY

cat > "$out/deframer_length.sby" <<SBY
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang deframer_length.sv sram_free.sv --top xpf_deframer
prep -top xpf_deframer
async2sync

[files]
$out/deframer_length.sv
$out/sram_free.sv
SBY

cat > "$out/bank_free.sv" <<'SV'
module xpf_sram_sp_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [1:0]  bist_code,
  output logic        bist_fail
);

  (* anyseq *) logic [63:0] any_data;

  assign rdata = any_data;
  assign bist_fail = 1'b0;

endmodule
SV

python3 - rtl/xpf_reasm_side.sv "$out/side_length.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
checks = """
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // deframer stream, as proved of xpf_deframer above
  logic       stream_open = 1'b0;
  logic [4:0] words_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
    end else if (clear) begin
      stream_open <= 1'b0;
    end else if (transfer) begin
      stream_open <= (df_kind == KIND_START) || (df_kind == KIND_WORD);
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && df_kind == KIND_START) begin
      words_out <= '0;
    end else if (transfer && df_kind == KIND_WORD) begin
      words_out <= words_out + 5'd1;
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
    if (df_valid && df_kind == KIND_END) begin
      assume (words_out == 5'd0);
    end

    if (started) begin
      if (df_ready) begin
        assert (!event_valid);
      end
      if (!event_valid) begin
        assert (receiving == stream_open);
        if (receiving) begin
          assert (frame_words[4:0] == words_out);
        end
      end else if (event_kind == KIND_START) begin
        assert (!receiving);
        assert (stream_open);
        assert (words_out == 5'd0);
      end else begin
        assert (receiving);
        assert (stream_open == (event_kind == KIND_WORD));
        if (event_kind == KIND_WORD) begin
          assert (frame_words[4:0] + 5'd1 == words_out);
        end
        if (event_kind == KIND_END) begin
          assert (frame_words[4:0] == 5'd0);
        end
      end
      if (head_present && head_committed) begin
        assert (head_len_q[4:0] == 5'd0);
      end

      // descriptor queue
      assert (count <= 4'd8);
      assert (tail_index == head_index + count[2:0]);
      if (receiving) begin
        assert (count != 4'd0);
      end
    end
  end

  // committed halves
  for (genvar entry = 0; entry < 8; entry++) begin : g_committed
    logic [2:0] place;

    assign place = 3'(entry) - head_index;

    always_comb begin
      if (started && {1'b0, place} < count && desc_committed[entry]) begin
        assert (desc_len[entry][4:0] == 5'd0);
      end
      if (started && {1'b0, place} < count && receiving && 3'(entry) == last_index) begin
        assert (!desc_committed[entry]);
      end
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks + tail)
PY

python3 - rtl/xpf_reassembly.sv "$out/reassembly_length.sv" <<'PY'
import sys
source, target = sys.argv[1:3]
text = open(source).read()
checks = """
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      if (len_push) begin
        assert (len_words[4:0] == 5'd0);
      end
      if (state != MERGE_IDLE) begin
        assert (head_present[0] && head_present[1]);
        assert (head_committed[0] && head_committed[1]);
      end
      for (int side = 0; side < 2; side++) begin
        if (fresh) begin
          assert (head_present_q[side] == head_present[side]);
          assert (head_committed_q[side] == head_committed[side]);
        end
        if (head_free[side]) begin
          assert (head_present[side]);
        end
        if (head_present_q[side] && head_committed_q[side]) begin
          assert (head_len_q[side][4:0] == 5'd0);
        end
      end
    end
  end

endmodule
"""
head, tail = text.rsplit("endmodule", 1)
open(target, "w").write(head + checks + tail)
PY

cat > "$out/reassembly_length.sby" <<SBY
[options]
mode prove
depth 6

[engines]
smtbmc yices

[script]
read_slang reassembly_length.sv side_length.sv bank_free.sv --top xpf_reassembly
prep -top xpf_reassembly
async2sync

[files]
$out/reassembly_length.sv
$out/side_length.sv
$out/bank_free.sv
SBY

status=0
for proof in deframer_length reassembly_length; do
    if sby -f "$out/$proof.sby" > "$out/$proof.log" 2>&1 && grep -q "DONE (PASS" "$out/$proof.log"; then
        echo "length_multiple: $proof proved"
    else
        tail -n 20 "$out/$proof.log"
        echo "length_multiple: $proof not proved"
        status=1
    fi
done
exit "$status"
