// Keyed BLAKE3 compression unit that signs one line with a 28-bit MAC.
module mie_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] key,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [255:0] job_data,
  input  logic [63:0]  job_counter,
  input  logic [31:0]  job_length,
  input  logic [31:0]  job_flags,
  input  logic [7:0]   job_id,
  input  logic [255:0] job_tail,
  output logic         done_valid,
  output logic [7:0]   done_id,
  output logic [27:0]  done_mac,
  output logic         busy
);

  localparam logic [3:0] LAST_ROUND = 4'd13;   // fourteen half-rounds per compression

  localparam logic [127:0] IV = {32'hA54FF53A, 32'h3C6EF372, 32'hBB67AE85, 32'h6A09E667};   // first four words

  // SLOT PHASE
  logic [2:0] phase;         // slot in stage 1, one-hot
  logic [2:0] second_slot;   // slot in stage 2
  logic [2:0] third_slot;    // slot in stage 3, in stage 1 next cycle

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 3'b001;
    else
      phase <= {phase[1:0], phase[2]};
  end

  assign second_slot = {phase[0], phase[2:1]};
  assign third_slot = {phase[1:0], phase[2]};

  // JOB HAND-OFF
  logic             launch;          // the staged job takes the slot in stage 3
  logic             accept;
  logic             staging_valid;
  logic             tail_expected;   // the accepted job's tail is on job_tail
  logic             clk_staging_head;
  logic             clk_staging_tail;
  logic [7:0][31:0] staging_head;
  logic [7:0][31:0] staging_tail;
  logic [3:0][31:0] staging_header;  // counter low, counter high, length, flags
  logic [7:0]       staging_id;

  // SLOT STATE
  logic [2:0]      slot_busy;
  logic [2:0][3:0] slot_round;   // half-round in progress
  logic [2:0][7:0] slot_id;
  logic [2:0]      slot_odd;     // diagonal step
  logic [2:0]      slot_last;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    assign slot_odd[slot] = slot_round[slot][0];
    assign slot_last[slot] = slot_round[slot] == LAST_ROUND;

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_busy[slot] <= 1'b0;
      else if (launch && third_slot[slot])
        slot_busy[slot] <= 1'b1;
      else if (third_slot[slot] && slot_last[slot])
        slot_busy[slot] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (launch && third_slot[slot])
        slot_round[slot] <= '0;
      else if (third_slot[slot] && slot_busy[slot])
        slot_round[slot] <= slot_round[slot] + 4'd1;
    end

    always_ff @(posedge clk) begin
      if (launch && third_slot[slot])
        slot_id[slot] <= staging_id;
    end
  end

  // STAGE CONTROL
  logic       first_busy;
  logic       second_busy;
  logic [2:0] second_column;     // message_y selects of the slot in stage 2
  logic [2:0] second_diagonal;
  logic       third_busy;
  logic       third_last;
  logic [7:0] third_id;
  logic [2:0] third_column;      // stage 3 slot ends a column step with more to come
  logic [2:0] third_diagonal;    // stage 3 slot ends a diagonal step with more to come
  logic       next_column;
  logic       next_diagonal;

  assign first_busy = |(phase & slot_busy);
  assign second_busy = |(second_slot & slot_busy);
  assign third_busy = |(third_slot & slot_busy);
  assign third_last = |(third_slot & slot_busy & slot_last);
  assign third_id = ({8{third_slot[0]}} & slot_id[0]) | ({8{third_slot[1]}} & slot_id[1]) | ({8{third_slot[2]}} & slot_id[2]);

  assign third_column = third_slot & slot_busy & ~slot_last & ~slot_odd;
  assign third_diagonal = third_slot & slot_busy & ~slot_last & slot_odd;
  assign next_diagonal = |third_column;
  assign next_column = |third_diagonal;

  assign launch = staging_valid & (!third_busy | third_last);

  // The slot in stage 1 keeps its half-round into stage 2, so its selects are registered here.
  always_ff @(posedge clk) begin
    second_column <= phase & slot_busy & ~slot_odd;
    second_diagonal <= phase & slot_busy & slot_odd;
  end

  // STAGING REGISTER
  assign job_ready = rst_n & (!staging_valid | launch);
  assign accept = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      staging_valid <= 1'b0;
    else if (accept)
      staging_valid <= 1'b1;
    else if (launch)
      staging_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_expected <= 1'b0;
    else
      tail_expected <= accept;
  end

  mie_clock_gate u_staging_head_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_staging_head)
  );

  mie_clock_gate u_staging_tail_gate (
    .clk         (clk),
    .enable      (tail_expected),
    .test_enable (scan_en),
    .gated_clk   (clk_staging_tail)
  );

  always_ff @(posedge clk_staging_head) begin
    staging_head <= job_data;
    staging_header <= {job_flags, job_length, job_counter};
    staging_id <= job_id;
  end

  always_ff @(posedge clk_staging_tail) begin
    staging_tail <= job_tail;
  end

  // MESSAGE REGISTERS
  logic [2:0]             tail_slot;   // slot that takes the staged tail this cycle
  logic [2:0]             load_head;
  logic [2:0]             permute;
  logic [2:0][15:0][31:0] message;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_slot <= '0;
    else
      tail_slot <= {3{launch}} & third_slot;
  end

  // A slot takes words 8 to 15 one cycle after its launch, because they may still be on job_tail at the launch.
  for (genvar slot = 0; slot < 3; slot++) begin : g_message
    assign load_head[slot] = launch & third_slot[slot];
    assign permute[slot] = third_diagonal[slot];

    mie_mac_message u_message (
      .clk       (clk),
      .scan_en   (scan_en),
      .load_head (load_head[slot]),
      .load_tail (tail_slot[slot]),
      .permute   (permute[slot]),
      .head      (staging_head),
      .tail      (staging_tail),
      .words     (message[slot])
    );
  end

  // MESSAGE SELECTION
  // Stage 1 words are chosen a cycle ahead from the slot in stage 3. Before a column step that slot is being permuted, so its words are taken through the schedule.
  logic [3:0][31:0] next_message;
  logic [3:0][31:0] first_message;
  logic [3:0][31:0] second_message;

  for (genvar unit = 0; unit < 4; unit++) begin : g_message_select
    localparam logic [15:0] AFTER_PERMUTE = {4'd4, 4'd7, 4'd3, 4'd2};   // schedule entry of word 2*unit

    logic [2:0][31:0] next_term;     // one per slot
    logic [2:0][31:0] second_term;

    for (genvar slot = 0; slot < 3; slot++) begin : g_term
      assign next_term[slot] = ({32{third_column[slot]}} & message[slot][8+2*unit]) | ({32{third_diagonal[slot]}} & message[slot][AFTER_PERMUTE[4*unit +: 4]]);
      assign second_term[slot] = ({32{second_column[slot]}} & message[slot][2*unit+1]) | ({32{second_diagonal[slot]}} & message[slot][9+2*unit]);
    end

    assign next_message[unit] = ({32{launch}} & staging_head[2*unit]) | next_term[0] | next_term[1] | next_term[2];
    assign second_message[unit] = second_term[0] | second_term[1] | second_term[2];
  end

  // STATE SELECTION
  logic [3:0][31:0] result_a;
  logic [3:0][31:0] result_b;
  logic [3:0][31:0] result_c;
  logic [3:0][31:0] result_d;
  logic [3:0][31:0] next_a;
  logic [3:0][31:0] next_b;
  logic [3:0][31:0] next_c;
  logic [3:0][31:0] next_d;

  // G unit j always takes v[j] as a. The b, c and d rows turn by one, two and three words into a diagonal step and back.
  for (genvar unit = 0; unit < 4; unit++) begin : g_state_select
    assign next_a[unit] = launch ? key[32*unit +: 32] : result_a[unit];
    assign next_b[unit] = ({32{launch}} & key[32*(unit+4) +: 32]) | ({32{next_diagonal}} & result_b[(unit+1)%4]) | ({32{next_column}} & result_b[(unit+3)%4]);
    assign next_c[unit] = launch ? IV[32*unit +: 32] : result_c[(unit+2)%4];
    assign next_d[unit] = ({32{launch}} & staging_header[unit]) | ({32{next_diagonal}} & result_d[(unit+3)%4]) | ({32{next_column}} & result_d[(unit+1)%4]);
  end

  // STAGE 1 REGISTERS
  logic             first_enable;
  logic             clk_first;
  logic [3:0][31:0] first_a;
  logic [3:0][31:0] first_b;
  logic [3:0][31:0] first_c;
  logic [3:0][31:0] first_d;

  assign first_enable = launch | next_column | next_diagonal;

  mie_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  always_ff @(posedge clk_first) begin
    first_a <= next_a;
    first_b <= next_b;
    first_c <= next_c;
    first_d <= next_d;
    first_message <= next_message;
  end

  // HALF-ROUND UNIT
  logic clk_second;
  logic clk_third;

  mie_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_second)
  );

  mie_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_third)
  );

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    mie_g_pipeline u_g (
      .clk_second (clk_second),
      .clk_third  (clk_third),
      .a          (first_a[unit]),
      .b          (first_b[unit]),
      .c          (first_c[unit]),
      .d          (first_d[unit]),
      .message_x  (first_message[unit]),
      .message_y  (second_message[unit]),
      .a_out      (result_a[unit]),
      .b_out      (result_b[unit]),
      .c_out      (result_c[unit]),
      .d_out      (result_d[unit])
    );
  end

  // RESULT
  logic        clk_done;
  logic [27:0] mac_word;

  // After the last diagonal step v0 is unit 0's a and v8 is unit 2's c.
  assign mac_word = result_a[0][27:0] ^ result_c[2][27:0];

  mie_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (third_last),
    .test_enable (scan_en),
    .gated_clk   (clk_done)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= third_last;
  end

  always_ff @(posedge clk_done) begin
    done_id <= third_id;
    done_mac <= mac_word;
  end

  assign busy = staging_valid | (|slot_busy);

endmodule
