// Link output: sends one FIFO line per link cycle, and never starts a burst that is not whole.
// A line whose last control word opens a burst is sent only when a later crossed line holds that burst's
// closing word. Otherwise the line is sent up to that word, which goes out as an idle control word with
// its CRC24 corrected, the rest of the line becomes idle words, and the line stays. Once the burst is
// whole the same line is sent again from that word, now a burst control word that closes nothing.
// The output also keeps, from the words that it sends, which channels have a packet open at the
// receiver. After any reset of the TX side it closes each of them with a burst of one data word and an
// error end of packet before it sends a line again, and a burst that continues a packet on a channel
// with nothing open goes out as the start of a packet.
module eqm_tx_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_hold,
  input  logic         open_clear,
  input  logic [263:0] read_line,
  input  logic         read_ready,
  input  logic         read_later_control,
  output logic         read_pop,
  output logic [255:0] tx_data,
  output logic [7:0]   tx_hdr
);

  localparam logic [1:0] HDR_CONTROL = 2'b10;
  localparam logic [1:0] HDR_DATA = 2'b01;
  localparam logic [63:0] IDLE_WORD = 64'h8000_0000_00D6_3DBA;
  localparam logic [63:0] TYPE_SOP_CHANNEL = 64'h6000_00FF_0000_0000;

  // Last control word of the line
  logic [3:0]       is_control;
  logic [1:0]       last_control;
  logic             has_control;
  logic [3:0][63:0] word;

  always_comb begin
    last_control = 2'd0;
    for (int w = 0; w < 4; w++) begin
      word[w] = read_line[64*w+:64];
      is_control[w] = read_line[256+2*w+1];
      if (is_control[w]) begin
        last_control = 2'(w);
      end
    end
  end

  assign has_control = |is_control;

  // Held line: the position of its opening word
  logic       held;
  logic [1:0] held_position;
  logic [1:0] position;
  logic [63:0] opening;
  logic       opens_burst;

  assign position = held ? held_position : last_control;
  assign opening = word[position];
  assign opens_burst = has_control && opening[62];

  // Opening word as an idle word: type, SOP and channel cleared, CRC24 changed by their part
  logic [63:0] removed;
  logic [23:0] removed_crc;
  logic [63:0] as_idle;

  assign removed = opening & TYPE_SOP_CHANNEL;

  eqm_crc24 #(.WORDS(1)) u_idle_crc (
    .state(24'h0),
    .data (removed),
    .next (removed_crc)
  );

  assign as_idle = {opening[63:24] & ~TYPE_SOP_CHANNEL[63:24], opening[23:0] ^ removed_crc};

  // Opening word as a burst control word after idle words: it closes nothing
  logic [63:0] bare;
  logic [23:0] bare_crc;
  logic [63:0] as_opening;

  assign bare = {1'b1, 1'b1, opening[61], 4'b0000, 1'b0, 16'h0, opening[39:32], 8'h0, 24'h0};

  eqm_crc24 #(.WORDS(1)) u_bare_crc (
    .state(24'hFF_FFFF),
    .data (bare),
    .next (bare_crc)
  );

  assign as_opening = {bare[63:24], ~bare_crc};

  // Line choice
  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_LINE,
    SEND_HEAD,
    SEND_TAIL,
    SEND_CLOSE
  } send_t;

  send_t send;
  logic  closing;
  logic  close_gap;
  logic [63:0] open;

  // A closing burst takes one line and the idle line after it, so that it fills four word slots
  always_comb begin
    send = SEND_IDLE;
    if (close_gap) begin
      send = SEND_IDLE;
    end else if (closing) begin
      if (|open) begin
        send = SEND_CLOSE;
      end
    end else if (read_ready) begin
      if (held) begin
        send = read_later_control ? SEND_TAIL : SEND_IDLE;
      end else if (!opens_burst || read_later_control) begin
        send = SEND_LINE;
      end else begin
        send = SEND_HEAD;
      end
    end
  end

  assign read_pop = send == SEND_LINE || send == SEND_TAIL;

  always_ff @(posedge clk) begin
    if (rst || read_hold) begin
      held <= 1'b0;
    end else if (send == SEND_HEAD) begin
      held <= 1'b1;
    end else if (send == SEND_TAIL) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send == SEND_HEAD) begin
      held_position <= last_control;
    end
  end

  // Closing burst of the lowest open channel
  localparam logic [63:0] CLOSE_END_BARE = {1'b1, 1'b0, 1'b0, 4'b0001, 1'b0, 16'h0, 8'h0, 8'h0, 24'h0};

  logic [5:0]  close_channel;
  logic [63:0] close_bare;
  logic [23:0] close_bare_crc;
  logic [63:0] close_opening;
  logic [23:0] close_end_crc;
  logic [63:0] close_end;

  always_comb begin
    close_channel = '0;
    for (int c = 63; c >= 0; c--) begin
      if (open[c]) begin
        close_channel = 6'(c);
      end
    end
  end

  assign close_bare = {1'b1, 1'b1, 1'b0, 4'b0000, 1'b0, 16'h0, 2'b00, close_channel, 8'h0, 24'h0};

  eqm_crc24 #(.WORDS(1)) u_close_crc (
    .state(24'hFF_FFFF),
    .data (close_bare),
    .next (close_bare_crc)
  );

  assign close_opening = {close_bare[63:24], ~close_bare_crc};

  eqm_crc24 #(.WORDS(2)) u_close_end_crc (
    .state(24'hFF_FFFF),
    .data ({CLOSE_END_BARE, 64'h0}),
    .next (close_end_crc)
  );

  assign close_end = {CLOSE_END_BARE[63:24], ~close_end_crc};

  // Words of the next line
  logic [3:0][63:0] out_word;
  logic [3:0][1:0]  out_hdr;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      out_hdr[w] = HDR_CONTROL;
      out_word[w] = IDLE_WORD;
      if (!rst) begin
        case (send)
          SEND_LINE: begin
            out_hdr[w] = read_line[256+2*w+:2];
            out_word[w] = word[w];
          end
          SEND_HEAD: begin
            if (2'(w) < position) begin
              out_hdr[w] = read_line[256+2*w+:2];
              out_word[w] = word[w];
            end else if (2'(w) == position) begin
              out_word[w] = as_idle;
            end
          end
          SEND_TAIL: begin
            if (2'(w) > position) begin
              out_hdr[w] = read_line[256+2*w+:2];
              out_word[w] = word[w];
            end else if (2'(w) == position) begin
              out_word[w] = as_opening;
            end
          end
          SEND_CLOSE: begin
            if (w == 0) begin
              out_word[w] = close_opening;
            end else if (w == 1) begin
              out_hdr[w] = HDR_DATA;
              out_word[w] = 64'h0;
            end else if (w == 2) begin
              out_word[w] = close_end;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Open packets at the receiver, word by word in wire order. A closing word with an end of packet
  // closes the channel of the burst before it, and every burst control word opens its own channel.
  logic        burst_active;
  logic [5:0]  burst_channel;
  logic [63:0] open_next;
  logic        active_next;
  logic [5:0]  channel_next;
  logic [3:0]  promote;

  always_comb begin
    open_next = open;
    active_next = burst_active;
    channel_next = burst_channel;
    promote = '0;
    for (int w = 0; w < 4; w++) begin
      if (out_hdr[w] == HDR_CONTROL) begin
        if (active_next && (out_word[w][60:57] != 4'b0000)) begin
          open_next[channel_next] = 1'b0;
        end
        if (out_word[w][62]) begin
          promote[w] = !out_word[w][61] && !open_next[out_word[w][37:32]];
          channel_next = out_word[w][37:32];
          open_next[channel_next] = 1'b1;
          active_next = 1'b1;
        end else begin
          active_next = 1'b0;
        end
      end
    end
  end

  // A core reset clears the record, and no link reset does, so that a TX reset finds it
  always_ff @(posedge clk) begin
    if (open_clear) begin
      open <= '0;
      burst_active <= 1'b0;
    end else begin
      open <= open_next;
      burst_active <= active_next;
    end
  end

  always_ff @(posedge clk) begin
    burst_channel <= channel_next;
  end

  // Closing after each reset of the TX side, until no packet is open. Only rst starts it, because the
  // FIFO's read side can enter its reset up to two edges before the link side does, and a closing
  // burst sent then would come ahead of the link side's idle lines.
  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b1;
    end else if (open_next == '0) begin
      closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_gap <= 1'b0;
    end else begin
      close_gap <= send == SEND_CLOSE;
    end
  end

  // SOP set on a burst that would continue a packet the receiver does not have, CRC24 changed by it
  localparam logic [63:0] SOP_BIT = 64'h2000_0000_0000_0000;

  logic [23:0] sop_crc;

  eqm_crc24 #(.WORDS(1)) u_sop_crc (
    .state(24'h0),
    .data (SOP_BIT),
    .next (sop_crc)
  );

  // Output register, the partition's last flops before its pins
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      tx_hdr[2*w+:2] <= out_hdr[w];
      if (promote[w]) begin
        tx_data[64*w+:64] <= {out_word[w][63:24] | SOP_BIT[63:24], out_word[w][23:0] ^ sop_crc};
      end else begin
        tx_data[64*w+:64] <= out_word[w];
      end
    end
  end

endmodule
