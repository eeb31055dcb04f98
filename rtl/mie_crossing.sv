// The clk_mc crossing: two line FIFOs in register files, with their core ends and the channel port.
module mie_crossing (
  input  logic         clk_core,
  input  logic         clk_mc,
  input  logic         rst_core_n,          // pins, for the cross-domain synchronizers
  input  logic         rst_mc_n,
  input  logic         test_mode,
  input  logic         core_reset_n,        // synchronized in their own domains
  input  logic         mc_reset_n,

  output logic         dn_req_valid,
  input  logic         dn_req_ready,
  output logic         dn_req_write,
  output logic [7:0]   dn_req_tag,
  output logic [29:0]  dn_req_addr,
  output logic [255:0] dn_req_data,
  output logic [13:0]  dn_req_mac,
  output logic         dn_req_last,

  input  logic         dn_rsp_valid,
  output logic         dn_rsp_ready,
  input  logic [7:0]   dn_rsp_tag,
  input  logic [255:0] dn_rsp_data,
  input  logic [13:0]  dn_rsp_mac,
  input  logic         dn_rsp_last,

  input  logic         request_write,       // one beat of the line being written
  input  logic         request_beat,
  input  logic [309:0] request_data,
  input  logic         request_advance,     // publish the line
  output logic [5:0]   request_far_pointer,
  output logic         request_usable,

  input  logic         response_start,      // read a line: beat 0 now, beat 1 next cycle
  output logic         response_available,
  output logic         response_second,     // beat 1 is being read this cycle
  output logic         response_usable,
  output logic         response_valid,      // a beat is here this cycle
  output logic         response_index,
  output logic [255:0] response_data,
  output logic [13:0]  response_mac,
  output logic [7:0]   response_tag,

  output logic [5:0]   accepted_count,      // lines accepted at dn_req_, modulo 64
  output logic         mc_reset_seen
);

  // CROSS-DOMAIN RESETS
  logic core_reset_in_mc_n;
  logic mc_reset_in_core_n;
  logic core_clear;

  mie_reset_sync u_core_reset_in_mc (
    .clk        (clk_mc),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_in_mc_n)
  );

  mie_reset_sync u_mc_reset_in_core (
    .clk        (clk_core),
    .rst_pin_n  (rst_mc_n),
    .test_mode  (test_mode),
    .rst_sync_n (mc_reset_in_core_n)
  );

  assign core_clear = !core_reset_n || !mc_reset_in_core_n;
  assign mc_reset_seen = !mc_reset_in_core_n;

  // STORES
  logic [5:0]   request_pointer;
  logic         request_read;
  logic [5:0]   request_read_address;
  logic [319:0] request_read_data;
  logic         response_write;
  logic [5:0]   response_write_address;
  logic [319:0] response_write_data;
  logic         response_read;
  logic [5:0]   response_read_address;
  logic [319:0] response_read_data;

  mie_async_fifo_mem u_request_store (
    .write_clk     (clk_core),
    .write         (request_write),
    .write_address ({request_pointer[4:0], request_beat}),
    .write_data    ({10'b0, request_data}),
    .read_clk      (clk_mc),
    .read          (request_read),
    .read_address  (request_read_address),
    .read_data     (request_read_data)
  );

  mie_async_fifo_mem u_response_store (
    .write_clk     (clk_mc),
    .write         (response_write),
    .write_address (response_write_address),
    .write_data    (response_write_data),
    .read_clk      (clk_core),
    .read          (response_read),
    .read_address  (response_read_address),
    .read_data     (response_read_data)
  );

  // POINTER EXCHANGE
  logic [5:0] request_core_gray;
  logic       request_core_up;
  logic [5:0] request_mc_gray;
  logic       request_mc_up;
  logic [5:0] response_core_gray;
  logic       response_core_up;
  logic [5:0] response_mc_gray;
  logic       response_mc_up;
  logic [5:0] response_pointer;
  logic [5:0] response_far_pointer;
  logic [5:0] accepted_gray;
  logic [5:0] accepted_gray_sync;

  mie_async_fifo_pointer u_request_pointer (
    .clk         (clk_core),
    .clear       (core_clear),
    .hold        (1'b0),
    .advance     (request_advance),
    .far_gray    (request_mc_gray),
    .far_up      (request_mc_up),
    .near_gray   (request_core_gray),
    .near_up     (request_core_up),
    .pointer     (request_pointer),
    .far_pointer (request_far_pointer),
    .usable      (request_usable)
  );

  mie_async_fifo_pointer u_response_pointer (
    .clk         (clk_core),
    .clear       (core_clear),
    .hold        (1'b0),
    .advance     (response_second),
    .far_gray    (response_mc_gray),
    .far_up      (response_mc_up),
    .near_gray   (response_core_gray),
    .near_up     (response_core_up),
    .pointer     (response_pointer),
    .far_pointer (response_far_pointer),
    .usable      (response_usable)
  );

  mie_sync #(.WIDTH(6)) u_accepted_sync (
    .clk      (clk_core),
    .async_in (accepted_gray),
    .sync_out (accepted_gray_sync)
  );

  always_comb begin
    for (int index = 0; index < 6; index++)
      accepted_count[index] = ^(accepted_gray_sync >> index);
  end

  // RESPONSE LINE READ
  // Beat 1 is read in the cycle after beat 0 even if a clk_mc reset arrives between them, so a line
  // that has begun on up_rsp_ always ends.
  logic [4:0] line_q;
  logic       valid_q;
  logic       index_q;

  assign response_available = response_usable && !core_clear && response_far_pointer != response_pointer;
  assign response_read = response_start || response_second;
  assign response_read_address = response_second ? {line_q, 1'b1} : {response_pointer[4:0], 1'b0};

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      response_second <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      response_second <= response_start;
      valid_q <= response_read;
    end
    index_q <= response_second;
    if (response_start)
      line_q <= response_pointer[4:0];
  end

  assign response_valid = valid_q;
  assign response_index = index_q;
  assign response_data = response_read_data[255:0];
  assign response_mac = response_read_data[269:256];
  assign response_tag = response_read_data[277:270];

  // CHANNEL PORT
  mie_dn_port u_dn_port (
    .clk                    (clk_mc),
    .reset_n                (mc_reset_n),
    .core_reset_n           (core_reset_in_mc_n),
    .dn_req_valid           (dn_req_valid),
    .dn_req_ready           (dn_req_ready),
    .dn_req_write           (dn_req_write),
    .dn_req_tag             (dn_req_tag),
    .dn_req_addr            (dn_req_addr),
    .dn_req_data            (dn_req_data),
    .dn_req_mac             (dn_req_mac),
    .dn_req_last            (dn_req_last),
    .dn_rsp_valid           (dn_rsp_valid),
    .dn_rsp_ready           (dn_rsp_ready),
    .dn_rsp_tag             (dn_rsp_tag),
    .dn_rsp_data            (dn_rsp_data),
    .dn_rsp_mac             (dn_rsp_mac),
    .dn_rsp_last            (dn_rsp_last),
    .request_read           (request_read),
    .request_read_address   (request_read_address),
    .request_read_data      (request_read_data),
    .request_far_gray       (request_core_gray),
    .request_far_up         (request_core_up),
    .request_near_gray      (request_mc_gray),
    .request_near_up        (request_mc_up),
    .response_write         (response_write),
    .response_write_address (response_write_address),
    .response_write_data    (response_write_data),
    .response_far_gray      (response_core_gray),
    .response_far_up        (response_core_up),
    .response_near_gray     (response_mc_gray),
    .response_near_up       (response_mc_up),
    .accepted_gray          (accepted_gray)
  );

endmodule
