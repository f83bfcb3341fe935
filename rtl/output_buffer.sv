// ----------------------------------------------------------------------------
// output_buffer.sv
// Output FIFO, state-word holding and memory link
// ----------------------------------------------------------------------------

module output_buffer (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_async_n,

  // write stage
  input  logic         pack_valid,
  input  logic         pack_state,
  input  logic         pack_block_start,
  input  logic [319:0] pack_word,
  input  logic [15:0]  cycle_count,
  output logic [15:0]  output_drops,

  // memory link
  output logic [319:0] mem_data,
  output logic         mem_last,
  output logic         mem_valid,
  input  logic         mem_ready,

  // memory BIST
  input  logic         bist_hold,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_address,
  input  logic         bist_pattern,
  output logic [319:0] bist_word,

  input  logic         scan_en
);

  // State words keep only bits 231:0, the upper bits are 0 by definition.
  localparam int STATE_BITS = 232;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  logic                  full;
  logic                  empty;
  logic [7:0]            fifo_count;
  logic [6:0]            write_address;
  logic [6:0]            read_address;
  logic                  fifo_write;
  logic                  fifo_read;
  logic [319:0]          write_data;
  logic                  write_last;

  logic                  hold_first_valid;
  logic                  hold_second_valid;
  logic [STATE_BITS-1:0] hold_first;
  logic [STATE_BITS-1:0] hold_second;
  logic                  dropping;
  logic [15:0]           drops_open;
  logic [15:0]           last_data_cycle;

  logic                  data_in;
  logic                  state_in;
  logic                  write_held;
  logic                  data_write;
  logic                  data_drop;
  logic                  state_direct;
  logic                  state_wait;
  logic                  first_after_write;
  logic                  second_after_write;
  logic                  state_to_first;
  logic                  state_to_second;
  logic                  replace;
  logic [15:0]           state_drops;
  logic [15:0]           state_lost;
  logic [STATE_BITS-1:0] state_word;
  logic [319:0]          direct_word;
  logic                  first_load;
  logic                  second_load;
  logic                  first_clk;
  logic                  second_clk;

  assign data_in   = pack_valid && !pack_state && !bist_hold;
  assign state_in  = pack_valid && pack_state && !bist_hold;

  // a waiting state word has the slot first
  assign write_held   = hold_first_valid && !full && !bist_hold;
  assign data_write   = data_in && !hold_first_valid && !full && (pack_block_start || !dropping);
  assign data_drop    = data_in && !data_write;
  assign state_direct = state_in && !hold_first_valid && !full;
  assign state_wait   = state_in && !state_direct;

  // holding registers after this cycle's write, before the new state word
  assign first_after_write  = write_held ? hold_second_valid : hold_first_valid;
  assign second_after_write = write_held ? 1'b0 : hold_second_valid;

  assign state_to_first  = state_wait && !first_after_write;
  assign state_to_second = state_wait && first_after_write;
  assign replace         = state_wait && first_after_write && second_after_write;

  // A third waiting word replaces the second and inherits its counts.
  assign state_drops = replace ? drops_open + hold_second[31:16] : drops_open;
  assign state_lost  = replace ? hold_second[47:32] + 16'd1 : 16'd0;

  assign state_word = {pack_word[231:96], last_data_cycle, pack_word[79:48], state_lost, state_drops, pack_word[15:0]};

  assign direct_word = pack_state ? {pack_word[319:96], last_data_cycle, pack_word[79:48], 16'd0, drops_open, pack_word[15:0]} : pack_word;

  assign fifo_write = write_held || data_write || state_direct;
  assign write_data = write_held ? {{(320-STATE_BITS){1'b0}}, hold_first} : direct_word;
  assign write_last = write_held || state_direct;

  // holding registers
  assign first_load  = write_held || state_to_first;
  assign second_load = state_to_second;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_first_valid  <= 1'b0;
      hold_second_valid <= 1'b0;
    end else begin
      hold_first_valid  <= first_after_write || state_wait;
      hold_second_valid <= second_after_write || state_to_second;
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_sync_n) begin
      hold_first <= '0;
    end else if (state_to_first) begin
      hold_first <= state_word;
    end else begin
      hold_first <= hold_second;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_sync_n) begin
      hold_second <= '0;
    end else begin
      hold_second <= state_word;
    end
  end

  // drop bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      dropping        <= 1'b0;
      drops_open      <= '0;
      output_drops    <= '0;
      last_data_cycle <= '0;
    end else begin
      if (data_in) begin
        dropping        <= !data_write;
        last_data_cycle <= cycle_count;
      end
      if (state_in) begin
        drops_open <= '0;
      end else if (data_drop) begin
        drops_open <= drops_open + 16'd1;
      end
      if (data_drop && output_drops != 16'hFFFF) begin
        output_drops <= output_drops + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // FIFO pointers and state-word flags
  // --------------------------------------------------------------------------

  logic [7:0]   fifo_count_next;
  logic [127:0] last_flags;
  logic         last_read;

  assign fifo_count_next = fifo_count + {7'd0, fifo_write} - {7'd0, fifo_read};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fifo_count    <= '0;
      full          <= 1'b0;
      empty         <= 1'b1;
      write_address <= '0;
      read_address  <= '0;
    end else begin
      fifo_count    <= fifo_count_next;
      full          <= fifo_count_next[7];
      empty         <= fifo_count_next == 8'd0;
      write_address <= write_address + {6'd0, fifo_write};
      read_address  <= read_address + {6'd0, fifo_read};
    end
  end

  // The macros have no spare bit, so the state-word flag of every entry
  // is kept in flops beside them and read with the same timing.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_flags <= '0;
      last_read  <= 1'b0;
    end else begin
      if (fifo_write) begin
        last_flags[write_address] <= write_last;
      end
      if (fifo_read) begin
        last_read <= last_flags[read_address];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macros and BIST muxes
  // --------------------------------------------------------------------------

  logic         macro_wen;
  logic [6:0]   macro_waddr;
  logic [319:0] macro_wdata;
  logic         macro_ren;
  logic [6:0]   macro_raddr;
  logic [319:0] macro_rdata;

  assign macro_wen   = bist_hold ? bist_write : fifo_write;
  assign macro_waddr = bist_hold ? bist_address : write_address;
  assign macro_wdata = bist_hold ? {320{bist_pattern}} : write_data;
  assign macro_ren   = bist_hold ? bist_read : fifo_read;
  assign macro_raddr = bist_hold ? bist_address : read_address;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    sram_2clk #(.DEPTH(128)) u_sram (
      .wclk  (clk),
      .wen   (macro_wen),
      .waddr (macro_waddr),
      .wdata (macro_wdata[64*m +: 64]),
      .rclk  (clk),
      .ren   (macro_ren),
      .raddr (macro_raddr),
      .rdata (macro_rdata[64*m +: 64])
    );
  end

  // --------------------------------------------------------------------------
  // Link
  // --------------------------------------------------------------------------

  // Read data land two cycles after the read in a ring of three entries
  // (a landing register and a two-entry skid), loaded straight from the
  // macros. The ring's bookkeeping sees the port register's loads one cycle
  // late through ready_delayed, so mem_ready reaches only the port register.

  logic [319:0] entry_word [3];
  logic [2:0]   entry_last;
  logic [2:0]   entry_clk;
  logic [2:0]   ring_valid_late;
  logic [2:0]   ring_head_late;
  logic [2:0]   ring_head_next;
  logic [2:0]   select_late;
  logic [2:0]   select_next;
  logic [2:0]   ring_tail;
  logic [2:0]   ring_valid;
  logic [2:0]   ring_valid_taken;
  logic [2:0]   ring_head;
  logic         read_landing;
  logic         bist_landing;
  logic         ready_delayed;
  logic         port_valid;
  logic         port_valid_delayed;
  logic         head_valid;
  logic         head_valid_delayed;
  logic         head_offered;
  logic         taken_late;
  logic         head_last;
  logic [319:0] head_word;
  logic [319:0] stay_word;
  logic [319:0] next_word;
  logic         stay_last;
  logic         next_last;
  logic         room_stay;
  logic         room_taken;
  logic         ring_room;
  logic         port_load;

  assign taken_late       = (ready_delayed || !port_valid_delayed) && head_valid_delayed;
  assign ring_head_next   = {ring_head_late[1:0], ring_head_late[2]};
  assign ring_valid_taken = ring_valid_late & ~ring_head_late;
  assign ring_head        = taken_late ? ring_head_next : ring_head_late;
  assign ring_valid       = taken_late ? ring_valid_taken : ring_valid_late;

  // Both candidates for the head come from registers alone, so the late
  // take decision only steers the last mux in front of the port register.
  // The word muxes use their own copy of the head pointer, which keeps its
  // fanout of 640 off the read control.
  assign select_next = {select_late[1:0], select_late[2]};

  always_comb begin
    stay_word = '0;
    next_word = '0;
    stay_last = 1'b0;
    next_last = 1'b0;
    for (int k = 0; k < 3; k++) begin
      stay_word = stay_word | (entry_word[k] & {320{select_late[k]}});
      next_word = next_word | (entry_word[k] & {320{select_next[k]}});
      stay_last = stay_last | (entry_last[k] & ring_head_late[k]);
      next_last = next_last | (entry_last[k] & ring_head_next[k]);
    end
  end

  assign head_word  = taken_late ? next_word : stay_word;
  assign head_last  = taken_late ? next_last : stay_last;
  assign head_valid = taken_late ? |(ring_valid_late & ring_head_next) : |(ring_valid_late & ring_head_late);

  // The BIST lands its read data in ring entry 0, so while it holds the
  // datapath the ring offers no word. The port register still hands over
  // the word that it holds.
  assign head_offered = head_valid && !bist_hold;

  // room for the word in flight and one more, whatever mem_ready does
  assign room_stay  = read_landing ? !(ring_valid_late[0] && ring_valid_late[1] || ring_valid_late[0] && ring_valid_late[2] || ring_valid_late[1] && ring_valid_late[2]) : !(&ring_valid_late);
  assign room_taken = read_landing ? !(ring_valid_taken[0] && ring_valid_taken[1] || ring_valid_taken[0] && ring_valid_taken[2] || ring_valid_taken[1] && ring_valid_taken[2]) : !(&ring_valid_taken);
  assign ring_room  = taken_late ? room_taken : room_stay;
  assign fifo_read  = !empty && ring_room && !bist_hold;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ready_delayed      <= 1'b0;
      port_valid_delayed <= 1'b0;
      head_valid_delayed <= 1'b0;
      ring_valid_late    <= '0;
      ring_head_late     <= 3'b001;
      select_late        <= 3'b001;
      ring_tail          <= 3'b001;
      read_landing       <= 1'b0;
      bist_landing       <= 1'b0;
    end else begin
      ready_delayed      <= mem_ready;
      port_valid_delayed <= port_valid;
      head_valid_delayed <= head_valid;
      ring_valid_late    <= ring_valid | (ring_tail & {3{read_landing}});
      ring_head_late     <= ring_head;
      select_late        <= ring_head;
      read_landing       <= fifo_read;
      bist_landing       <= bist_read && bist_hold;
      if (read_landing) begin
        ring_tail <= {ring_tail[1:0], ring_tail[2]};
      end
    end
  end

  // ring entries, entry 0 also takes the BIST read data
  for (genvar k = 0; k < 3; k++) begin : g_entry
    logic         entry_load;
    logic [319:0] word;
    logic         last;

    if (k == 0) begin : g_bist
      assign entry_load = read_landing && ring_tail[k] || bist_landing;
    end else begin : g_plain
      assign entry_load = read_landing && ring_tail[k];
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load || !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      if (!rst_sync_n) begin
        word <= '0;
        last <= 1'b0;
      end else begin
        word <= macro_rdata;
        last <= last_read;
      end
    end

    assign entry_word[k] = word;
    assign entry_last[k] = last;
  end

  assign bist_word = entry_word[0];

  // port register, loaded by mem_ready itself
  assign port_load = mem_ready || !port_valid;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      port_valid <= 1'b0;
      mem_data   <= '0;
      mem_last   <= 1'b0;
    end else if (port_load) begin
      port_valid <= head_offered;
      mem_data   <= head_word;
      mem_last   <= head_last;
    end
  end

  // falls as soon as the core reset is asserted
  assign mem_valid = port_valid && rst_async_n;

endmodule
