module ecf_tb_ring
  import ecf_tb_pkg::*;
(
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic       valid;
    logic [7:0] data;
    int         tag;
  } beat_t;

  longint  cycle;                 // ref_clk rising edges so far
  real     edge_time;             // time of the last of them
  real     edge_step;             // and the period before it
  beat_t   send_queue [$];
  bit      sent_valid [longint];  // cycles in which the design sampled a valid beat
  longint  tag_cycle [int];       // cycle in which beat 0 of a tagged packet was sampled
  packet_t received [longint];    // ring_out packets by the cycle of their beat 0
  int      next_tag;
  longint  packets_out;
  bit      armed;                 // set once the bench has applied reset
  bit      trace;                 // +ring_trace prints every beat

  // RECEIVER FRAMING
  logic    last_valid;
  int      position;
  longint  packet_start;
  packet_t packet;

  initial begin
    cycle         = 0;
    edge_time     = 0.0;
    edge_step     = 0.0;
    next_tag      = 1;
    packets_out   = 0;
    armed         = 1'b0;
    trace         = $test$plusargs("ring_trace");
    last_valid    = 1'b0;
    position      = 0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  end

  task automatic close_packet();
    received[packet_start] = packet;
    packets_out++;
  endtask

  always @(posedge ref_clk) begin
    beat_t next;
    cycle++;
    edge_step = $realtime - edge_time;
    edge_time = $realtime;

    if (trace && (ring_in_valid || ring_out_valid))
      $display("%12.3f ns  ring cycle %0d: in %b %02x, out %b %02x", $realtime, cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data);

    // RING OUTPUT
    if (armed && !ref_rst_n && (ring_out_valid || ring_out_data != 8'h00))
      fail($sformatf("ring_out_valid %b, ring_out_data %02x while ref_rst_n is low", ring_out_valid, ring_out_data));
    if (armed && ring_out_valid && !sent_valid.exists(cycle - RING_LATENCY))
      fail($sformatf("ring_out beat %02x in cycle %0d without a ring_in beat %0d cycles before", ring_out_data, cycle,
                     RING_LATENCY));
    if (ring_out_valid) begin
      if (!last_valid || position == 4) begin
        position      = 0;
        packet_start  = cycle;
        packet.count  = 0;
        packet.beat   = '{default: 8'h00};
      end
      packet.beat[position] = ring_out_data;
      position++;
      packet.count = position;
      if (position == 4)
        close_packet();
    end else if (last_valid && position < 4) begin
      close_packet();
    end
    if (!ring_out_valid)
      position = 0;
    last_valid = ring_out_valid;
    if (sent_valid.exists(cycle - RING_LATENCY - 4))
      sent_valid.delete(cycle - RING_LATENCY - 4);

    // RING INPUT
    if (send_queue.size() > 0) begin
      next = send_queue.pop_front();
      ring_in_valid <= next.valid;
      ring_in_data  <= next.data;
      if (next.valid)
        sent_valid[cycle + 1] = 1'b1;
      if (next.tag != 0)
        tag_cycle[next.tag] = cycle + 1;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'h00;
    end
  end

  // PACKET SENDING
  function automatic logic [7:0] header(input bit write, input logic ack, input logic [2:0] spare,
                                        input logic [2:0] hop);
    return {write, ack, spare, hop};
  endfunction

  // Queues count beats of one packet, then one idle cycle unless the next packet follows back to back.
  task automatic queue_packet(input logic [7:0] beats [4], input int count, input bit back_to_back, output int tag);
    tag = next_tag;
    next_tag++;
    for (int i = 0; i < count; i++)
      send_queue.push_back('{valid: 1'b1, data: beats[i], tag: (i == 0) ? tag : 0});
    if (!back_to_back)
      send_queue.push_back('{valid: 1'b0, data: 8'h00, tag: 0});
  endtask

  task automatic queue_idle(input int cycles);
    repeat (cycles) send_queue.push_back('{valid: 1'b0, data: 8'h00, tag: 0});
  endtask

  // Waits for the response of a tagged packet. found is 0 when nothing left ring_out 10 cycles after beat 0 went in.
  task automatic collect(input int tag, input int count, output bit found, output packet_t response,
                         output longint start);
    while (!tag_cycle.exists(tag))
      @(posedge ref_clk);
    start = tag_cycle[tag];
    tag_cycle.delete(tag);
    while (cycle < start + RING_LATENCY + count + 1)
      @(posedge ref_clk);
    found = received.exists(start + RING_LATENCY);
    if (found) begin
      response = received[start + RING_LATENCY];
      received.delete(start + RING_LATENCY);
    end else begin
      response.count = 0;
      response.beat  = '{default: 8'h00};
    end
  endtask

  task automatic drop_old_responses();
    received.delete();
  endtask

  // ONE COMPLETE ACCESS
  // Checks everything that every node does to a packet and returns the served flag and the data beats.
  task automatic access(input bit write, input logic [2:0] hop, input logic [7:0] address, input logic [15:0] data,
                        input logic ack_in, input logic [2:0] spare, output logic ack, output logic [15:0] value);
    logic [7:0] beats [4];
    packet_t    response;
    bit         found;
    longint     start;
    int         tag;
    string      what;
    beats[0] = header(write, ack_in, spare, hop);
    beats[1] = address;
    beats[2] = data[15:8];
    beats[3] = data[7:0];
    what = $sformatf("%s HOP %0d address %02x", write ? "write" : "read", hop, address);
    queue_packet(beats, 4, 1'b0, tag);
    collect(tag, 4, found, response, start);
    if (!found || response.count != 4)
      fail($sformatf("%s: %0d beats left ring_out %0d cycles after it went in, expected 4", what,
                     found ? response.count : 0, RING_LATENCY));
    check_header(what, beats[0], response.beat[0]);
    if (response.beat[1] != address)
      fail($sformatf("%s: address came back as %02x", what, response.beat[1]));
    if (write && {response.beat[2], response.beat[3]} != data)
      fail($sformatf("%s: write data %04x came back as %02x%02x", what, data, response.beat[2], response.beat[3]));
    ack   = response.beat[0][6];
    value = {response.beat[2], response.beat[3]};
  endtask

  task automatic check_header(input string what, input logic [7:0] sent, input logic [7:0] seen);
    logic [2:0] hop;
    hop = sent[2:0] - 3'(RING_NODES);
    if (seen[7] != sent[7] || seen[5:3] != sent[5:3] || seen[2:0] != hop)
      fail($sformatf("%s: beat 0 %02x came back as %02x, expected WRITE %b, bits [5:3] %03b, HOP %0d", what, sent,
                     seen, sent[7], sent[5:3], hop));
  endtask

  // REGISTER ACCESS BY NODE
  task automatic read_register(input int node, input logic [7:0] address, output logic [15:0] value,
                               output logic ack);
    access(1'b0, 3'(node), address, 16'h0000, 1'b0, 3'b000, ack, value);
  endtask

  task automatic write_register(input int node, input logic [7:0] address, input logic [15:0] value,
                                output logic ack);
    logic [15:0] echo;
    access(1'b1, 3'(node), address, value, 1'b0, 3'b000, ack, echo);
  endtask

  task automatic expect_read(input int node, input logic [7:0] address, input logic [15:0] expected,
                             input logic expected_ack);
    logic [15:0] value;
    logic        ack;
    read_register(node, address, value, ack);
    if (value !== expected || ack !== expected_ack)
      fail($sformatf("read of node %0d address %02x gave %04x with ACK %b, expected %04x with ACK %b", node, address,
                     value, ack, expected, expected_ack));
  endtask

  task automatic expect_write(input int node, input logic [7:0] address, input logic [15:0] value,
                              input logic expected_ack);
    logic ack;
    write_register(node, address, value, ack);
    if (ack !== expected_ack)
      fail($sformatf("write of %04x to node %0d address %02x gave ACK %b, expected %b", value, node, address, ack,
                     expected_ack));
  endtask

  function automatic real time_of(input longint number);
    return edge_time + real'(number - cycle) * edge_step;
  endfunction

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge ref_clk);
  endtask

  // Waits until every queued beat has been driven.
  task automatic drain();
    while (send_queue.size() > 0)
      @(posedge ref_clk);
    @(posedge ref_clk);
  endtask

endmodule
