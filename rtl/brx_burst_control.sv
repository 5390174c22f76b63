// Upolu-BRX burst control
module brx_burst_control
  import brx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         adc_valid,
  input  logic         burst_start,
  input  logic         burst_end,
  input  logic [6:0]   burst_preamble,
  input  logic [1:0]   passes,
  input  logic         payload_adapt,
  input  logic         wander_en,
  input  logic         nlms_en,
  output logic [1:0]   write_enable,
  output logic [6:0]   write_address,
  output logic [1:0]   read_enable,
  output logic [6:0]   read_address,
  output block_flags_t read_flags,
  output logic         read_tag,
  output logic         drop,
  output logic         drop_tag,
  output logic         load,
  output logic [4:0]   queued,
  output logic         busy,
  output logic         overflow_event,
  output logic [1:0]   error_events
);

  // Slot pointers carry a lap bit, so that a full ring and an empty one differ.
  localparam int POINTER_BITS = SLOT_BITS + 1;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [3:0] GAP_LAST = 4'(ESTIMATOR_WAIT - 2);

  typedef enum logic [1:0] {
    PASS,
    GAP,
    PAYLOAD
  } phase_t;

  // IN control register
  logic       in_valid;
  logic       in_start;
  logic       in_end;
  logic [6:0] in_preamble;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end <= 1'b0;
    end else begin
      in_valid <= adc_valid;
      in_start <= burst_start;
      in_end <= burst_end;
    end
  end

  always_ff @(posedge clk) begin
    in_preamble <= burst_preamble;
  end

  // state
  logic                    open;
  logic                    open_owned;
  logic [5:0]              preamble_left;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_BITS:0]     head;
  logic [QUEUE_BITS:0]     tail;
  logic [QUEUE_BITS:0]     active;
  phase_t                  phase;
  logic [1:0]              pass;
  logic [5:0]              block;
  logic [POINTER_BITS-1:0] slot;
  logic [3:0]              gap;
  logic                    payload_running;
  logic                    read_final;
  logic                    advance;

  // descriptor queue
  logic [POINTER_BITS-1:0] queue_first [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]    queue_end [QUEUE_DEPTH];
  logic [6:0]              queue_preamble [QUEUE_DEPTH];
  logic [1:0]              queue_passes [QUEUE_DEPTH];
  logic                    queue_adapt [QUEUE_DEPTH];

  // registered copy of the head's descriptor
  logic [POINTER_BITS-1:0] view_first;
  logic [SLOT_BITS-1:0]    view_end;
  logic [5:0]              view_last;
  logic [5:0]              view_window;
  logic [1:0]              view_passes;
  logic                    view_adapt;
  logic [QUEUE_BITS:0]     following;
  logic [QUEUE_BITS:0]     second;
  logic [QUEUE_BITS:0]     third;
  logic                    active_valid;
  logic                    active_youngest;
  logic                    following_youngest;
  logic                    head_closed;

  assign following = active + 1'b1;
  assign second = following + 1'b1;
  assign third = second + 1'b1;
  assign head_closed = ~(active_youngest & open_owned);

  // Find the measure window, the last 2**k blocks of a preamble of P blocks.
  function automatic logic [5:0] window_of(input logic [6:0] preamble);
    logic [5:0] start;
    start = preamble[5:0];
    for (int position = 0; position < 6; position++) begin
      if (preamble >> position == 7'd1) begin
        start[position] = 1'b0;
      end
    end
    return start;
  endfunction

  // Keep the occupancy, from the head's oldest needed slot to the write
  // pointer, as a register, so that the ring check starts from a flop.
  logic                    final_pass;
  logic [POINTER_BITS-1:0] occupancy;
  logic                    ring_full;

  assign final_pass = pass == view_passes;
  assign ring_full = occupancy[SLOT_BITS];

  // frame the block in IN
  logic       start_taken;
  logic       start_ignored;
  logic       preamble_bad;
  logic [6:0] preamble_taken;
  logic       end_outside;
  logic       end_early;
  logic       end_taken;
  logic       queue_full;
  logic       owned_block;
  logic       write_block;
  logic       overflow_block;
  logic       refuse_start;
  logic       cut;
  logic       abort;
  logic       create;
  logic       close;
  logic [1:0] passes_taken;

  assign start_taken = in_valid & in_start & ~open;
  assign start_ignored = in_valid & in_start & open;
  assign preamble_bad = start_taken & ((in_preamble == 7'd0) | (in_preamble > 7'(MAX_PREAMBLE)));
  assign end_outside = in_valid & in_end & ~open & ~in_start;
  assign end_early = in_valid & in_end & (start_taken | (open & (preamble_left != 6'd0)));
  assign end_taken = in_valid & in_end & open & (preamble_left == 6'd0);
  assign queue_full = queued == 5'(QUEUE_DEPTH);
  assign refuse_start = start_taken & queue_full;
  assign owned_block = start_taken ? ~queue_full : (in_valid & open & open_owned);
  assign write_block = owned_block & ~ring_full;
  assign overflow_block = owned_block & ring_full;
  assign cut = overflow_block & ~start_taken;
  assign abort = cut & active_youngest;

  // Write a descriptor whether or not the ring takes its block. The entry at
  // the tail counts only once the tail moves past it.
  assign create = start_taken & ~queue_full;
  assign close = end_taken & open_owned;
  assign passes_taken = (passes == 2'd0) ? 2'd1 : passes;

  always_comb begin
    if (in_preamble == 7'd0) begin
      preamble_taken = 7'd1;
    end else if (in_preamble > 7'(MAX_PREAMBLE)) begin
      preamble_taken = 7'(MAX_PREAMBLE);
    end else begin
      preamble_taken = in_preamble;
    end
  end

  // track the open burst
  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      open_owned <= 1'b0;
      preamble_left <= '0;
    end else if (start_taken) begin
      open <= 1'b1;
      open_owned <= write_block;
      preamble_left <= 6'(preamble_taken - 7'd1);
    end else if (in_valid & open) begin
      open <= ~end_taken;
      open_owned <= open_owned & ~overflow_block & ~end_taken;
      if (preamble_left != 6'd0) begin
        preamble_left <= preamble_left - 6'd1;
      end
    end
  end

  // WR stage and write pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= '0;
      write_pointer <= '0;
    end else begin
      write_enable[0] <= write_block & ~write_pointer[SLOT_BITS-1];
      write_enable[1] <= write_block & write_pointer[SLOT_BITS-1];
      if (write_block) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_pointer[SLOT_BITS-2:0];
  end

  // enter a new burst and close the open one
  logic [QUEUE_BITS-1:0] tail_index;
  logic [QUEUE_BITS-1:0] youngest_index;

  assign tail_index = tail[QUEUE_BITS-1:0];
  assign youngest_index = tail_index - 1'b1;

  always_ff @(posedge clk) begin
    if (create) begin
      queue_first[tail_index] <= write_pointer;
      queue_preamble[tail_index] <= preamble_taken;
      queue_passes[tail_index] <= passes_taken;
      queue_adapt[tail_index] <= payload_adapt;
    end
    if (close) begin
      queue_end[youngest_index] <= write_pointer[SLOT_BITS-1:0];
    end
  end

  // move the queue pointers
  logic [QUEUE_BITS:0] tail_next;

  always_comb begin
    if (start_taken & write_block) begin
      tail_next = tail + 1'b1;
    end else if (cut) begin
      tail_next = tail - 1'b1;
    end else begin
      tail_next = tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      tail <= tail_next;
      if (read_final) begin
        head <= head + 1'b1;
      end
    end
  end

  assign queued = tail - head;

  // choose the next read
  logic         last_block;
  logic         pass_one;
  logic         sequence_first;
  logic         sequence_last;
  logic [POINTER_BITS-1:0] candidate;
  logic         can_read;
  logic         read_next;
  block_flags_t flags_next;
  logic         load_next;

  assign last_block = block == view_last;
  assign pass_one = pass == 2'd1;
  assign candidate = ((phase == PASS) & (block == 6'd0)) ? view_first : slot;

  always_comb begin
    case (phase)
      PASS: begin
        can_read = active_valid & (~pass_one | head_closed | (candidate != write_pointer));
        sequence_first = block == 6'd0;
        sequence_last = last_block;
      end
      PAYLOAD: begin
        can_read = active_valid & (head_closed | (slot != write_pointer));
        sequence_first = ~payload_running;
        sequence_last = head_closed & (slot[SLOT_BITS-1:0] == view_end);
      end
      default: begin
        can_read = 1'b0;
        sequence_first = 1'b0;
        sequence_last = 1'b0;
      end
    endcase
  end

  assign read_next = can_read & ~abort;

  // Take the last payload read without the ring check and the write pointer
  // compare. An abort needs an open head, and a closed head can always read.
  assign advance = active_valid & (phase == PAYLOAD) & head_closed & (slot[SLOT_BITS-1:0] == view_end);

  always_comb begin
    flags_next.first = sequence_first;
    flags_next.last = sequence_last;
    flags_next.measure = (phase == PASS) & pass_one & (block >= view_window);
    flags_next.measure_last = (phase == PASS) & pass_one & last_block;
    flags_next.adapt_wander = (phase == PAYLOAD) | ~pass_one;
    flags_next.adapt_taps = (phase == PAYLOAD) ? view_adapt : ~pass_one;
    flags_next.payload = phase == PAYLOAD;
    flags_next.payload_first = (phase == PAYLOAD) & sequence_first;
    flags_next.payload_last = (phase == PAYLOAD) & sequence_last;
  end

  // Load the burst's state with its first read after pass 1.
  assign load_next = (phase == PASS) ? ((pass == 2'd2) & (block == 6'd0)) : (sequence_first & (view_passes == 2'd1));

  // RD address and flags into the macros
  block_flags_t read_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= '0;
      read_kind <= '0;
      read_tag <= 1'b0;
      load <= 1'b0;
      read_final <= 1'b0;
    end else begin
      read_enable[0] <= read_next & ~candidate[SLOT_BITS-1];
      read_enable[1] <= read_next & candidate[SLOT_BITS-1];
      read_kind <= flags_next;
      read_tag <= active[0];
      load <= read_next & load_next;
      read_final <= advance;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= candidate[SLOT_BITS-2:0];
  end

  // Apply the loop enables as they stand in the read cycle.
  always_comb begin
    read_flags = read_kind;
    read_flags.adapt_wander = read_kind.adapt_wander & wander_en;
    read_flags.adapt_taps = read_kind.adapt_taps & nlms_en;
  end

  // step burst control through passes, waits and payload
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= '0;
      phase <= PASS;
      pass <= 2'd1;
      block <= '0;
      slot <= '0;
      gap <= '0;
      payload_running <= 1'b0;
    end else if (abort) begin
      phase <= PASS;
      pass <= 2'd1;
      block <= '0;
      gap <= '0;
      payload_running <= 1'b0;
    end else begin
      unique case (phase)
        PASS: begin
          if (read_next) begin
            slot <= candidate + 1'b1;
            if (last_block) begin
              phase <= GAP;
              block <= '0;
              gap <= '0;
            end else begin
              block <= block + 6'd1;
            end
          end
        end
        GAP: begin
          gap <= gap + 4'd1;
          if (gap == GAP_LAST) begin
            if (final_pass) begin
              phase <= PAYLOAD;
            end else begin
              phase <= PASS;
              pass <= pass + 2'd1;
            end
          end
        end
        PAYLOAD: begin
          if (advance) begin
            active <= following;
            phase <= PASS;
            pass <= 2'd1;
            payload_running <= 1'b0;
          end else if (read_next) begin
            slot <= slot + 1'b1;
            payload_running <= 1'b1;
          end
        end
      endcase
    end
  end

  // Follow the head's descriptor and the one after it in registers, with the
  // writes of this cycle bypassed, so that no queue read sits in the read
  // decision. The bypass leaves out the full queue, whose tail entry is then
  // never the head or the one after it.
  logic [QUEUE_BITS-1:0]   second_index;
  logic                    second_youngest;
  logic [POINTER_BITS-1:0] follow_first;
  logic [SLOT_BITS-1:0]    follow_end;
  logic [6:0]              follow_preamble;
  logic [1:0]              follow_passes;
  logic                    follow_adapt;
  logic [POINTER_BITS-1:0] next_first;
  logic [SLOT_BITS-1:0]    next_end;
  logic [6:0]              next_preamble;
  logic [1:0]              next_passes;
  logic                    next_adapt;
  logic [POINTER_BITS-1:0] second_first;
  logic [SLOT_BITS-1:0]    second_end;
  logic [6:0]              second_preamble;
  logic [1:0]              second_passes;
  logic                    second_adapt;
  logic [POINTER_BITS-1:0] stay_first;
  logic [SLOT_BITS-1:0]    stay_end;
  logic [5:0]              stay_last;
  logic [5:0]              stay_window;
  logic [1:0]              stay_passes;
  logic                    stay_adapt;

  // Index the queue two entries after the head from a register of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      second_index <= 4'd2;
    end else if (advance) begin
      second_index <= third[QUEUE_BITS-1:0];
    end else begin
      second_index <= second[QUEUE_BITS-1:0];
    end
  end

  assign second_youngest = third == tail;

  // the head's descriptor
  always_comb begin
    if (start_taken & ~active_valid) begin
      stay_first = write_pointer;
      stay_last = 6'(preamble_taken - 7'd1);
      stay_window = window_of(preamble_taken);
      stay_passes = passes_taken;
      stay_adapt = payload_adapt;
    end else begin
      stay_first = view_first;
      stay_last = view_last;
      stay_window = view_window;
      stay_passes = view_passes;
      stay_adapt = view_adapt;
    end
    stay_end = (close & active_youngest) ? write_pointer[SLOT_BITS-1:0] : view_end;
  end

  // the descriptor after the head
  always_comb begin
    if (start_taken & active_youngest) begin
      next_first = write_pointer;
      next_preamble = preamble_taken;
      next_passes = passes_taken;
      next_adapt = payload_adapt;
    end else begin
      next_first = follow_first;
      next_preamble = follow_preamble;
      next_passes = follow_passes;
      next_adapt = follow_adapt;
    end
    next_end = (close & following_youngest) ? write_pointer[SLOT_BITS-1:0] : follow_end;
  end

  // the descriptor two after the head
  always_comb begin
    if (start_taken & following_youngest) begin
      second_first = write_pointer;
      second_preamble = preamble_taken;
      second_passes = passes_taken;
      second_adapt = payload_adapt;
    end else begin
      second_first = queue_first[second_index];
      second_preamble = queue_preamble[second_index];
      second_passes = queue_passes[second_index];
      second_adapt = queue_adapt[second_index];
    end
    second_end = (close & second_youngest) ? write_pointer[SLOT_BITS-1:0] : queue_end[second_index];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      view_first <= '0;
      view_end <= '0;
      view_last <= '0;
      view_window <= '0;
      view_passes <= 2'd1;
      view_adapt <= 1'b0;
    end else if (advance) begin
      view_first <= next_first;
      view_end <= next_end;
      view_last <= 6'(next_preamble - 7'd1);
      view_window <= window_of(next_preamble);
      view_passes <= next_passes;
      view_adapt <= next_adapt;
    end else begin
      view_first <= stay_first;
      view_end <= stay_end;
      view_last <= stay_last;
      view_window <= stay_window;
      view_passes <= stay_passes;
      view_adapt <= stay_adapt;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      follow_first <= '0;
      follow_end <= '0;
      follow_preamble <= 7'd1;
      follow_passes <= 2'd1;
      follow_adapt <= 1'b0;
    end else if (advance) begin
      follow_first <= second_first;
      follow_end <= second_end;
      follow_preamble <= second_preamble;
      follow_passes <= second_passes;
      follow_adapt <= second_adapt;
    end else begin
      follow_first <= next_first;
      follow_end <= next_end;
      follow_preamble <= next_preamble;
      follow_passes <= next_passes;
      follow_adapt <= next_adapt;
    end
  end

  // Compare the head's position with the tail a cycle ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
      active_youngest <= 1'b0;
      following_youngest <= 1'b0;
    end else if (advance) begin
      active_valid <= following != tail_next;
      active_youngest <= second == tail_next;
      following_youngest <= third == tail_next;
    end else begin
      active_valid <= active != tail_next;
      active_youngest <= following == tail_next;
      following_youngest <= second == tail_next;
    end
  end

  // Count written slots in and freed slots out. When the head moves on, the
  // oldest needed slot jumps to the next burst's first slot.
  logic [POINTER_BITS-1:0] written_pointer;
  logic                    frees;
  logic                    following_remains;

  assign written_pointer = write_pointer + {8'd0, write_block};
  assign frees = read_next & ((phase == PAYLOAD) | final_pass);
  assign following_remains = active_youngest ? (start_taken & write_block) : ~(cut & following_youngest);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else if (abort) begin
      occupancy <= '0;
    end else if (advance) begin
      occupancy <= following_remains ? written_pointer - next_first : '0;
    end else begin
      occupancy <= occupancy + {8'd0, write_block} - {8'd0, frees};
    end
  end

  // Drop the cut head's blocks at the end of the refused block's write cycle.
  // A block issued in that cycle still goes on through the datapath.
  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
      drop_tag <= 1'b0;
    end else begin
      drop <= abort;
      drop_tag <= active[0];
    end
  end

  // count overflows and protocol errors
  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_event <= 1'b0;
      error_events <= '0;
    end else begin
      overflow_event <= refuse_start | overflow_block;
      error_events <= 2'(start_ignored) + 2'(preamble_bad) + 2'(end_outside) + 2'(end_early);
    end
  end

  // Count a burst block in WR as busy even when the ring refuses it.
  logic write_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_present <= 1'b0;
    end else begin
      write_present <= in_valid & (open | in_start);
    end
  end

  assign busy = open | (queued != 5'd0) | in_valid | write_present | (read_enable != 2'b00);

endmodule
