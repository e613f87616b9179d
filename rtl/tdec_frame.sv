// Core-side framing of the sample stream. Beats from the ingest FIFO are split
// into configuration words, passed on in order, and samples, which are written
// one at a time into their slot of a store word and counted into windows of
// 2,048; short and long windows are discarded and reported. The 61 samples after a good window decide
// whether its spill is continued, and the beat after a window's last sample
// waits until the sequencer takes the window. While mbist_busy is 1, from the
// cycle after the sequencer chooses a memory test until the test ends, every
// beat is dropped and counted, and a partial window is discarded; a flush
// that comes then still gives its framing-error word.
module tdec_frame (
  input  logic        clk,
  input  logic        rst_n,

  // beats from ingest
  input  logic        beat_valid,
  input  logic [15:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,
  input  logic        beat_gap,
  output logic        beat_ready,

  // configuration beats
  output logic        cfg_valid,
  output logic [15:0] cfg_data,
  output logic        cfg_last,
  input  logic        flush,

  // store writes
  output logic        in_valid,
  output logic [9:0]  in_addr,
  output logic [63:0] in_data,
  output logic [3:0]  in_mask,

  // windows
  output logic        window_ready,
  output logic        window_complete,
  output logic [11:0] window_base,
  input  logic        window_take,
  output logic        spill_known,
  output logic        spill_continued,

  // framing errors
  output logic        framing_valid,
  output logic [11:0] framing_count,
  input  logic        framing_ready,

  // memory test chosen or running (the sequencer's mbist_hold)
  input  logic        mbist_busy,
  output logic [15:0] samples_dropped
);

  localparam logic [10:0] WINDOW_LAST = 11'd2047;
  localparam logic [5:0]  SPILL_LAST  = 6'd60;

  logic [11:0] sample_count;
  logic [11:0] count_next;
  logic [5:0]  window_start;
  logic        long_drop;
  logic        resync;
  logic        after_good;
  logic        window_wait;
  logic [15:0] sample_data;
  logic [3:0]  slot_bit;
  logic        decision_known;
  logic        decision_continued;
  logic        continued_next;
  logic [5:0]  follow_count;

  logic        beat_taken;
  logic        stream_beat;
  logic        sample_beat;
  logic        gap_beat;
  logic        window_sample;
  logic        count_at_last;
  logic        window_good;
  logic        window_short;
  logic        long_end;
  logic        flush_partial;
  logic        mbist_partial;
  logic        framing_error;
  logic        discard;
  logic        spill_sample;
  logic        decide_stop;
  logic        drop;

  // beat classes; a flush is applied alone, before the beat behind it
  assign beat_ready  = mbist_busy || !(window_wait || framing_valid || flush);
  assign beat_taken  = beat_valid && beat_ready;
  assign stream_beat = beat_taken && !beat_gap && !mbist_busy;
  assign sample_beat = stream_beat && !beat_user;
  assign gap_beat    = beat_taken && beat_gap && !mbist_busy;

  assign cfg_valid = stream_beat && beat_user;
  assign cfg_data  = beat_data;
  assign cfg_last  = beat_last;

  // window events
  assign window_sample = sample_beat && !long_drop && !resync;
  assign count_next    = (sample_count == 12'hFFF) ? sample_count : sample_count + 12'd1;
  assign count_at_last = (sample_count[10:0] == WINDOW_LAST);
  assign window_good   = window_sample && beat_last && count_at_last;
  assign window_short  = window_sample && beat_last && !count_at_last;
  assign long_end      = sample_beat && long_drop && beat_last;
  // A flush comes from a header taken before the hold, so it acts whenever it comes.
  assign flush_partial = flush && (sample_count != 12'd0);
  assign mbist_partial = mbist_busy && (sample_count != 12'd0);
  assign framing_error = window_short || long_end || flush_partial;
  assign discard       = framing_error || mbist_partial;

  // continuation decision
  assign spill_sample = !decision_known && sample_beat && (follow_count == SPILL_LAST);
  assign decide_stop  = !decision_known
                     && (mbist_busy || flush || gap_beat
                         || (sample_beat && beat_last && (follow_count != SPILL_LAST)));

  always_comb begin
    continued_next = decision_continued;
    if (spill_sample) begin
      continued_next = 1'b1;
    end else if (decide_stop) begin
      continued_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_known     <= 1'b1;
      decision_continued <= 1'b0;
      follow_count       <= 6'd0;
    end else if (window_take) begin
      decision_known     <= 1'b0;
      decision_continued <= 1'b0;
      follow_count       <= 6'd0;
    end else if (spill_sample || decide_stop) begin
      decision_known     <= 1'b1;
      decision_continued <= continued_next;
    end else if (!decision_known && sample_beat) begin
      follow_count <= follow_count + 6'd1;
    end
  end

  // announced a cycle after the store write of the 61st sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_known     <= 1'b0;
      spill_continued <= 1'b0;
    end else begin
      spill_known     <= decision_known && !window_take;
      spill_continued <= decision_continued;
    end
  end

  // window position and base
  // A window starts 2,048 or 64 samples past the previous start, so the start
  // is held in units of 64 samples (bits 11:6 of the sample address).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 12'd0;
      window_start <= 6'd0;
      long_drop    <= 1'b0;
      after_good   <= 1'b0;
    end else if (discard) begin
      // a discarded window behind a continued one keeps that window's spill
      sample_count <= 12'd0;
      long_drop    <= 1'b0;
      after_good   <= 1'b0;
      if (after_good && continued_next) begin
        window_start <= window_start + 6'd1;
      end
    end else if (window_good) begin
      sample_count <= 12'd0;
      after_good   <= 1'b1;
      window_start <= window_start + 6'd32;
    end else if (window_sample) begin
      sample_count <= count_next;
      long_drop    <= count_at_last;
    end else if (sample_beat && long_drop) begin
      sample_count <= count_next;
    end
  end

  // resynchronisation after a memory test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b0;
    end else if (mbist_busy) begin
      resync <= 1'b1;
    end else if (flush || (sample_beat && beat_last)) begin
      resync <= 1'b0;
    end
  end

  // store writes, one sample each
  // The sample is repeated in all four slots and the mask picks its own.
  assign slot_bit = 4'b0001 << sample_count[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= window_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (window_sample) begin
      in_addr <= {window_start + sample_count[11:6], sample_count[5:2]};
      in_mask <= slot_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (window_sample) begin
      sample_data <= beat_data;
    end
  end

  assign in_data = {4{sample_data}};

  // window hand-over
  // While a window waits no beat is taken, so the next window's start stays
  // 2,048 samples past the waiting window's base.
  assign window_base = {~window_start[5], window_start[4:0], 6'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wait  <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      if (window_good) begin
        window_wait <= 1'b1;
      end else if (window_take || mbist_busy) begin
        window_wait <= 1'b0;
      end
      window_ready <= window_wait && !window_take && !mbist_busy;
    end
  end

  // a window that completes in this cycle or waits; the sequencer chooses no
  // memory test while it is 1
  assign window_complete = window_good || window_wait;

  // framing-error word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_valid <= 1'b0;
      framing_count <= 12'd0;
    end else if (framing_error) begin
      framing_valid <= 1'b1;
      framing_count <= flush_partial ? sample_count : count_next;
    end else if (framing_ready) begin
      framing_valid <= 1'b0;
    end
  end

  // beats dropped by the memory test
  assign drop = beat_taken && !beat_gap && (mbist_busy || (resync && !beat_user));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_dropped <= 16'd0;
    end else if (drop && (samples_dropped != 16'hFFFF)) begin
      samples_dropped <= samples_dropped + 16'd1;
    end
  end

endmodule
