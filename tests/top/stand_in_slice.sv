// Slice stand-in for the top bench: reads and writes through the top, no MAC or counters.
module mie_slice #(
  parameter int CB_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [1:0]   slice_id,
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic         in_write,
  input  logic [7:0]   in_tag,
  input  logic [29:0]  in_addr,
  input  logic [63:0]  in_aux,
  input  logic [2:0]   in_level,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         req_credit,
  output logic         job_credit,
  output logic         dn_valid,
  input  logic         dn_ready,
  output logic         dn_write,
  output logic [7:0]   dn_tag,
  output logic [29:0]  dn_addr,
  output logic [27:0]  dn_mac,
  output logic [127:0] dn_data,
  output logic         dn_last,
  output logic         dn_forward,
  output logic [7:0]   dn_up_tag,
  input  logic         dn_accept,
  input  logic         mc_restart,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [1:0]   rsp_kind,
  output logic [7:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic         node_valid,
  input  logic         node_ready,
  output logic [1:0]   node_op,
  output logic [19:0]  node_index,
  output logic [7:0]   node_tag,
  output logic         job_done,
  output logic [7:0]   job_id,
  output logic [27:0]  job_mac,
  output logic         event_valid,
  input  logic         event_ready,
  output logic [1:0]   event_kind,
  output logic [29:0]  event_addr,
  output logic         idle
);

  import top_tb_pkg::*;

  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_DATA = 3'd1;
  localparam logic [2:0] KIND_NODE = 3'd2;
  localparam logic [2:0] KIND_JOB = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  typedef struct {
    bit         write;
    bit [7:0]   up_tag;
    bit [29:0]  addr;
    bit [511:0] line;
  } request_t;

  typedef struct {
    bit         used;
    bit         write;
    bit [7:0]   up_tag;
    bit [29:0]  addr;
    bit [511:0] line;
    bit         sent;
    bit         done_down;
  } entry_t;

  request_t inbox[$];
  entry_t   entries[CB_DEPTH];
  int       order[$];
  int       awaiting[$];
  int       sending;
  int       sent_count;
  bit       partial_write;
  request_t partial;
  int       data_entry;
  bit       data_second;
  bit [255:0] data_low;
  bit       job_second;
  bit [255:0] job_low;
  int       job_timer;
  bit [7:0] job_number;
  bit [29:0] job_line_addr;
  bit       config_second;
  bit [511:0] config_expected;
  bit [7:0] node_expected;
  bit       events_on;
  logic     mc_restart_q;
  int       event_count;
  int       event_burst;

  assign scan_out = scan_in;
  assign node_valid = 1'b0;
  assign node_op = '0;
  assign node_index = '0;
  assign node_tag = '0;

  initial begin
    events_on = $test$plusargs("events");
  end

  function automatic bit eligible(int index);
    foreach (order[position]) begin
      if (order[position] == index)
        return 1'b1;
      if (entries[order[position]].addr == entries[index].addr && !entries[order[position]].done_down)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int next_to_send();
    foreach (order[position]) begin
      if (!entries[order[position]].sent && eligible(order[position]))
        return order[position];
    end
    return -1;
  endfunction

  task automatic present(int index, int count);
    dn_valid <= 1'b1;
    dn_write <= entries[index].write;
    dn_tag <= {1'b0, slice_id, 5'(index)};
    dn_addr <= entries[index].addr;
    dn_mac <= line_mac(entries[index].line, entries[index].addr);
    dn_data <= entries[index].line[128*count +: 128];
    dn_last <= !entries[index].write || count == 3;
    dn_forward <= 1'b1;
    dn_up_tag <= entries[index].up_tag;
  endtask

  always @(posedge clk) begin
    int free;
    req_credit <= 1'b0;
    job_credit <= 1'b0;
    job_done <= 1'b0;
    if (!rst_n) begin
      inbox.delete();
      order.delete();
      awaiting.delete();
      foreach (entries[index])
        entries[index].used = 1'b0;
      sending = -1;
      sent_count = 0;
      partial_write = 1'b0;
      data_second = 1'b0;
      job_second = 1'b0;
      job_timer = 0;
      config_second = 1'b0;
      node_expected = '0;
      event_count = 0;
      event_burst = 0;
      mc_restart_q <= 1'b0;
      dn_valid <= 1'b0;
      rsp_valid <= 1'b0;
      event_valid <= 1'b0;
      idle <= 1'b1;
    end else begin
      mc_restart_q <= mc_restart;

      // INPUT BUS
      if (partial_write && !(in_valid && in_kind == KIND_REQUEST))
        $error("slice %0d: write request beats not back to back", slice_id);
      if (data_second && !(in_valid && in_kind == KIND_DATA))
        $error("slice %0d: DATA beats not back to back", slice_id);
      if (job_second && !(in_valid && in_kind == KIND_JOB))
        $error("slice %0d: JOB beats not back to back", slice_id);
      if (config_second && !(in_valid && in_kind == KIND_CONFIG))
        $error("slice %0d: CONFIG beats not back to back", slice_id);
      if (in_valid) begin
        case (in_kind)
          KIND_REQUEST: begin
            if (partial_write) begin
              partial.line[511:256] = in_data;
              inbox.push_back(partial);
              partial_write = 1'b0;
            end else begin
              if (inbox.size() >= 2)
                $error("slice %0d: REQUEST without a credit", slice_id);
              if (in_addr[1:0] != slice_id)
                $error("slice %0d: REQUEST for address %h", slice_id, in_addr);
              partial.write = in_write;
              partial.up_tag = in_tag;
              partial.addr = in_addr;
              partial.line = '0;
              partial.line[255:0] = in_data;
              if (in_write)
                partial_write = 1'b1;
              else
                inbox.push_back(partial);
            end
            if (in_last == partial_write)
              $error("slice %0d: REQUEST last flag wrong", slice_id);
          end
          KIND_DATA: begin
            if (!data_second) begin
              data_entry = int'(in_tag[4:0]);
              data_low = in_data;
              data_second = 1'b1;
              if (in_tag[7] || in_tag[6:5] != slice_id || data_entry >= CB_DEPTH || !entries[data_entry].used
                  || entries[data_entry].write || !entries[data_entry].sent || entries[data_entry].done_down)
                $error("slice %0d: unexpected DATA tag %h", slice_id, in_tag);
            end else begin
              data_second = 1'b0;
              if (in_aux[27:0] != line_mac({in_data, data_low}, entries[data_entry].addr))
                $error("slice %0d: DATA MAC %h wrong for tag %h", slice_id, in_aux[27:0], in_tag);
              entries[data_entry].done_down = 1'b1;
            end
          end
          KIND_NODE: begin
            if (in_tag != node_expected || in_aux != answer_counter(slice_id, in_tag)
                || in_data[1:0] != {1'b0, in_tag[0]} || !in_last)
              $error("slice %0d: NODE answer %h out of order or wrong", slice_id, in_tag);
            node_expected = node_expected + 8'd1;
          end
          KIND_JOB: begin
            if (!job_second) begin
              if (job_timer != 0)
                $error("slice %0d: JOB without a credit", slice_id);
              job_low = in_data;
              job_number = in_tag;
              job_line_addr = in_addr;
              job_second = 1'b1;
            end else begin
              job_second = 1'b0;
              if ({in_data, job_low} != line_pattern(32'(job_number), job_line_addr) || in_tag != job_number
                  || in_level != 3'd2 || in_aux != 64'(job_number))
                $error("slice %0d: JOB %h content wrong", slice_id, job_number);
              job_timer = 20;
            end
          end
          KIND_CONFIG: begin
            if (!config_second) begin
              if (order.size() != 0 || inbox.size() != 0)
                $error("slice %0d: CONFIG while busy", slice_id);
              config_expected = in_addr[3:0] == 4'd1 ? range_pattern() : config_pattern(in_addr[3:0]);
              if (in_addr[3:0] > 4'd1 || in_data != config_expected[255:0])
                $error("slice %0d: CONFIG register %0d content wrong", slice_id, in_addr[3:0]);
              config_second = 1'b1;
            end else begin
              config_second = 1'b0;
            end
          end
          default: $error("slice %0d: bus kind %0d", slice_id, in_kind);
        endcase
      end

      // JOBS
      if (job_timer > 0) begin
        job_timer = job_timer - 1;
        if (job_timer == 0) begin
          job_done <= 1'b1;
          job_id <= job_number;
          job_mac <= line_mac(line_pattern(32'(job_number), job_line_addr), job_line_addr);
          job_credit <= 1'b1;
        end
      end

      // ENTRY ALLOCATION
      free = -1;
      foreach (entries[index]) begin
        if (!entries[index].used && free < 0)
          free = index;
      end
      if (inbox.size() != 0 && free >= 0) begin
        entries[free].used = 1'b1;
        entries[free].write = inbox[0].write;
        entries[free].up_tag = inbox[0].up_tag;
        entries[free].addr = inbox[0].addr;
        entries[free].line = inbox[0].line;
        entries[free].sent = 1'b0;
        entries[free].done_down = 1'b0;
        order.push_back(free);
        void'(inbox.pop_front());
        req_credit <= 1'b1;
      end

      // DOWNSTREAM
      if (dn_accept) begin
        if (awaiting.size() == 0)
          $error("slice %0d: dn_accept with no line outstanding", slice_id);
        else begin
          if (entries[awaiting[0]].write)
            entries[awaiting[0]].done_down = 1'b1;
          void'(awaiting.pop_front());
        end
      end
      // Like the slice, the restart is taken through an input register. A line being presented
      // then counts as sent after the restart, and every other line not acknowledged is sent again.
      if (mc_restart_q) begin
        if (sending >= 0 && sent_count != 0)
          $error("slice %0d: mc_restart in the middle of a line", slice_id);
        awaiting.delete();
        foreach (order[position]) begin
          if (entries[order[position]].sent && !entries[order[position]].done_down && order[position] != sending)
            entries[order[position]].sent = 1'b0;
        end
      end
      if (dn_valid && dn_ready) begin
        sent_count = sent_count + 1;
        if (!entries[sending].write || sent_count == 4) begin
          entries[sending].sent = 1'b1;
          awaiting.push_back(sending);
          sending = -1;
        end
      end
      if (sending < 0 && !mc_restart_q) begin
        sending = next_to_send();
        sent_count = 0;
        if (sending >= 0)
          entries[sending].sent = 1'b1;
      end
      if (sending >= 0)
        present(sending, sent_count);
      else
        dn_valid <= 1'b0;

      // RESPONSES IN ARRIVAL ORDER
      if (!rsp_valid || rsp_ready) begin
        rsp_valid <= 1'b0;
        if (order.size() != 0 && entries[order[0]].done_down) begin
          rsp_valid <= 1'b1;
          rsp_kind <= entries[order[0]].write ? 2'd2 : 2'd1;
          rsp_tag <= entries[order[0]].up_tag;
          rsp_status <= 2'd0;
          entries[order[0]].used = 1'b0;
          void'(order.pop_front());
        end
      end

      // EVENTS
      if (event_valid && event_ready)
        event_valid <= 1'b0;
      if (events_on && (!event_valid || event_ready)) begin
        if (event_burst == 0 && $urandom_range(0, 99) == 0)
          event_burst = $urandom_range(1, 12);
        if (event_burst != 0) begin
          event_burst = event_burst - 1;
          event_valid <= 1'b1;
          event_kind <= 2'($urandom_range(1, 3));
          event_addr <= {1'b0, slice_id, 27'(event_count)};
          event_count = event_count + 1;
        end
      end

      idle <= inbox.size() == 0 && order.size() == 0 && !partial_write && job_timer == 0 && !job_second
              && !data_second;
    end
  end

  // The entry being sent is marked sent at once so that it is not picked twice.
  always @(posedge clk) begin
    if (rst_n && sending >= 0 && !entries[sending].used)
      $error("slice %0d: sending a free entry", slice_id);
  end

endmodule
