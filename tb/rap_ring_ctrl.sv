module rap_ring_ctrl
  import rap_tb_pkg::*;
(
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid,
  input  logic       ring_out_frame
);

  typedef logic [7:0] packet_t [6];

  int         edges_since_release = 0;
  int         reset_cycles = 0;
  bit         busy = 0;
  bit         collecting = 0;
  logic [7:0] collected [$];
  packet_t    received [$];
  int         accesses = 0;
  realtime    longest_access = 0;
  realtime    frame_time = 0;      // falling edge that sampled the last packet's first byte
  bit         scan_owned = 0;      // the sequencer drives the ring on scan_clk, the monitor rests

  task automatic drive_byte(logic valid, logic frame, logic [7:0] data);
    ring_in_valid = valid;
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
  end

  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      edges_since_release <= 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  // RING OUTPUT MONITOR
  always @(negedge clk_ring) begin
    packet_t packet;
    if (scan_owned) begin
      collecting = 0;
      collected.delete();
    end else if (!rst_ring_n) begin
      collecting = 0;
      collected.delete();
      reset_cycles++;
      if (reset_cycles > 3 && ring_out_valid) begin
        report_error("ring_out_valid during the ring reset");
      end
    end else begin
      reset_cycles = 0;
      if (ring_out_valid) begin
        if (ring_out_frame) begin
          if (collecting) begin
            report_error("ring: frame inside a packet");
          end
          collecting = 1;
          collected.delete();
          frame_time = $realtime;
        end else if (!collecting) begin
          report_error("ring: byte without a frame");
        end
        if (collecting) begin
          collected.push_back(ring_out_data);
          if (collected.size() == 6) begin
            foreach (packet[i]) begin
              packet[i] = collected[i];
            end
            received.push_back(packet);
            collecting = 0;
            if (!busy) begin
              report_error("ring: packet with no request outstanding");
            end
          end
        end
      end else if (collecting) begin
        report_error("ring: gap inside a packet");
        collecting = 0;
      end
    end
  end

  // One request on the ring at a time, served in order by the process below. A caller only posts its
  // request and waits, so the access itself exists once. The caller wakes on the server's event, not
  // on the clock edge at which the server finishes, so it never reads the count before the server
  // has moved it.
  typedef struct {
    int          hops;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } ring_request_t;

  ring_request_t requests [$];
  logic [31:0]   results [int];
  bit            results_ok [int];
  int            posted = 0;
  int            done = 0;
  event          finished;

  task automatic access(input int hops, input bit write, input logic [7:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data, output bit ok);
    int ticket;
    ticket = posted;
    posted++;
    requests.push_back('{hops, write, address, write_data});
    while (done <= ticket) begin
      @(finished);
    end
    read_data = results[ticket];
    ok = results_ok[ticket];
    results.delete(ticket);
    results_ok.delete(ticket);
  endtask

  initial begin
    ring_request_t request;
    logic [7:0]    bytes [6];
    packet_t       response;
    realtime       start;
    int            waited;
    logic [3:0]    expected_hops;
    logic [1:0]    expected_command;
    logic [31:0]   read_data;
    bit            ok;
    bit            aborted;

    forever begin
      while (requests.size() == 0) begin
        @(negedge clk_ring);
      end
      request = requests[0];
      requests.delete(0);
      busy = 1;
      ok = 0;
      aborted = 0;
      read_data = '0;

      // the first byte may be sampled at the third edge after a ring reset
      do begin
        @(negedge clk_ring);
      end while (!rst_ring_n || edges_since_release < 2);
      received.delete();
      start = $realtime;

      bytes[0] = {4'(request.hops), 2'b00, 1'b0, request.write};
      bytes[1] = request.address;
      bytes[2] = request.write ? request.data[7:0] : 8'h00;
      bytes[3] = request.write ? request.data[15:8] : 8'h00;
      bytes[4] = request.write ? request.data[23:16] : 8'h00;
      bytes[5] = request.write ? request.data[31:24] : 8'h00;
      for (int i = 0; i < 6 && !aborted; i++) begin
        if (i > 0) begin
          @(negedge clk_ring);
        end
        if (!rst_ring_n) begin
          aborted = 1;
        end else begin
          ring_in_valid = 1'b1;
          ring_in_frame = i == 0;
          ring_in_data = bytes[i];
        end
      end
      if (!aborted) begin
        @(negedge clk_ring);
      end
      ring_in_valid = 1'b0;
      ring_in_frame = 1'b0;
      ring_in_data = '0;

      // The monitor above collects the response on falling edges, so it is looked for on rising ones
      waited = 0;
      while (!aborted && received.size() == 0) begin
        if (!rst_ring_n) begin
          aborted = 1;
        end else begin
          waited++;
          if (waited == 4000) begin
            report_error($sformatf("ring: no response to %s of 0x%02h at hops %0d after 20 us",
                                   request.write ? "write" : "read", request.address, request.hops));
            aborted = 1;
          end else begin
            @(posedge clk_ring);
          end
        end
      end

      // RESPONSE CHECKS
      if (!aborted) begin
        response = received[0];
        received.delete(0);
        if (request.hops > 8) begin
          expected_hops = 4'(request.hops - 9);
          expected_command = {1'b0, request.write};
        end else begin
          expected_hops = 0;
          expected_command = {1'b1, request.write};
        end
        if (response[0] !== {expected_hops, 2'b00, expected_command}) begin
          report_error($sformatf("ring: byte 0 of the response to 0x%02h at hops %0d is 0x%02h, expected 0x%02h",
                                 request.address, request.hops, response[0],
                                 {expected_hops, 2'b00, expected_command}));
        end
        if (response[1] !== request.address) begin
          report_error($sformatf("ring: response address 0x%02h, expected 0x%02h", response[1], request.address));
        end
        read_data = {response[5], response[4], response[3], response[2]};
        if (request.hops > 8) begin
          if (read_data !== (request.write ? request.data : 32'h0)) begin
            report_error($sformatf("ring: passed request changed its data to 0x%08h", read_data));
          end
        end else if (request.write && read_data !== 32'h0) begin
          report_error($sformatf("ring: write response carries data 0x%08h", read_data));
        end
        ok = 1;
        accesses++;
        if ($realtime - start > longest_access) begin
          longest_access = $realtime - start;
        end
      end
      results[done] = read_data;
      results_ok[done] = ok;
      done++;
      busy = 0;
      -> finished;

      // a pause of up to three cycles before the next packet
      repeat (random_range(0, 3, STREAM_RING)) begin
        @(negedge clk_ring);
      end
    end
  end

endmodule
