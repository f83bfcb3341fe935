// ----------------------------------------------------------------------------
// memory_bist.sv
// March C- on the eight FIFO macros
// ----------------------------------------------------------------------------

module memory_bist (
  input  logic         clk,
  input  logic         rst_sync_n,

  // test access port
  input  logic         start_request,
  output logic [9:0]   status,

  // macros
  output logic         bist_hold,
  output logic         bist_write,
  output logic         bist_read,
  output logic [6:0]   bist_address,
  output logic         bist_pattern,
  input  logic [191:0] input_word,
  input  logic [319:0] output_word
);

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  // The input macros' write clock moves to clk through the clock switch,
  // which takes a few cycles of both clocks, so the march waits this long.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;
  localparam logic [2:0] LAST_ELEMENT  = 3'd5;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SETTLE = 2'd1,
    MARCH  = 2'd2,
    DRAIN  = 2'd3
  } bist_state_t;

  bist_state_t state;
  logic        start_sync;
  logic        start_seen;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic        phase;
  logic        done;
  logic [7:0]  fail;
  logic        element_reads;
  logic        element_writes;
  logic        element_down;
  logic        read_value;
  logic        write_value;
  logic        step_read;
  logic        step_end;
  logic        address_end;

  // The start synchronizer and its edge detector run through a core reset,
  // so that a start that arrives during the reset is spent there and ignored.
  sync_2ff #(.WIDTH(1)) u_sync_start (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .d          (start_request),
    .q          (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign element_reads  = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down   = element == 3'd3 || element == 3'd4;
  assign read_value     = element == 3'd2 || element == 3'd4;
  assign write_value    = element == 3'd1 || element == 3'd3;

  // a read-write element reads in phase 0 and writes in phase 1
  assign step_read   = element_reads && !phase;
  assign step_end    = !(element_reads && element_writes) || phase;
  assign address_end = element_down ? bist_address == 7'd0 : bist_address == 7'd127;

  assign bist_read    = state == MARCH && step_read;
  assign bist_write   = state == MARCH && !step_read;
  assign bist_pattern = write_value;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state        <= IDLE;
      bist_hold    <= 1'b0;
      wait_count   <= '0;
      element      <= '0;
      phase        <= 1'b0;
      bist_address <= '0;
      done         <= 1'b0;
    end else begin
      case (state)
        IDLE : begin
          if (start_sync && !start_seen && !done) begin
            state     <= SETTLE;
            bist_hold <= 1'b1;
          end
        end
        SETTLE : begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == SETTLE_CYCLES) begin
            state <= MARCH;
          end
        end
        MARCH : begin
          phase <= !step_end;
          if (step_end) begin
            if (!address_end) begin
              bist_address <= element_down ? bist_address - 7'd1 : bist_address + 7'd1;
            end else if (element == LAST_ELEMENT) begin
              state      <= DRAIN;
              wait_count <= '0;
            end else begin
              element      <= element + 3'd1;
              bist_address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
            end
          end
        end
        DRAIN : begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'd3) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default : state <= IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------------

  // Read data reach the word registers beside the macros two cycles after
  // the read, so the expected value and the input-macro range follow.
  logic [1:0] check;
  logic [1:0] check_input;
  logic [1:0] expect_one;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check       <= '0;
      check_input <= '0;
      expect_one  <= '0;
      fail        <= '0;
    end else begin
      check       <= {check[0], bist_read};
      check_input <= {check_input[0], bist_read && !bist_address[6]};
      expect_one  <= {expect_one[0], read_value};
      for (int m = 0; m < 3; m++) begin
        if (check_input[1] && input_word[64*m +: 64] != {64{expect_one[1]}}) begin
          fail[m] <= 1'b1;
        end
      end
      for (int m = 0; m < 5; m++) begin
        if (check[1] && output_word[64*m +: 64] != {64{expect_one[1]}}) begin
          fail[3+m] <= 1'b1;
        end
      end
    end
  end

  assign status = {fail, |fail, done};

endmodule
