// ===========================================================================
// host.sv
// Host over UDP, register protocol and image checker
// ===========================================================================

`timescale 1ps/1ps

module host #(
  parameter logic [47:0] DEVICE_MAC = 48'h02_57_46_44_00_01,
  parameter logic [31:0] DEVICE_IP  = {8'd192, 8'd168, 8'd10, 8'd2},
  parameter logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_02,
  parameter logic [31:0] HOST_IP    = {8'd10, 8'd0, 8'd0, 8'd2}
) (
  input wire [31:0] pulse_trig
);

  import tb_pkg::*;

  // -------------------------------------------------------------------------
  // Protocol constants
  // -------------------------------------------------------------------------
  localparam logic [15:0] REGISTER_PORT = 16'h5746;
  localparam logic [15:0] STREAM_PORT   = 16'h5747;
  localparam logic [15:0] HOST_PORT     = 16'h5748;
  localparam logic [15:0] REG_MAGIC     = 16'h5746;
  localparam logic [15:0] STREAM_MAGIC  = 16'h5749;
  localparam logic [15:0] FLAG_SRAM_RESET = 16'h0008;
  localparam logic [15:0] SESSION       = 16'h3C5A;

  localparam logic [7:0]  OP_READ       = 8'd1;
  localparam logic [7:0]  OP_WRITE      = 8'd2;

  localparam logic [15:0] STATUS_OK     = 16'd0;
  localparam logic [15:0] STATUS_BUSY   = 16'd2;
  localparam logic [15:0] NO_RESPONSE   = 16'hFFFF;

  localparam longint RESPONSE_TIMEOUT_PS = 100_000_000;   // 100 us
  localparam int     RETRIES             = 5;
  localparam longint POLL_PS             = 10_000_000;    // 10 us between status polls
  localparam longint QUIET_PS            = 2_000_000_000; // 2 ms

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_CONTROL       = 16'h0003;
  localparam logic [15:0] REG_COMMIT        = 16'h0005;
  localparam logic [15:0] REG_COMMIT_STATUS = 16'h0006;
  localparam logic [15:0] REG_FRAME         = 16'h0007;
  localparam logic [15:0] REG_DEST_MAC_HI   = 16'h0603;
  localparam logic [15:0] REG_DEST_MAC_LO   = 16'h0604;
  localparam logic [15:0] REG_DEST_IP       = 16'h0605;
  localparam logic [15:0] REG_DEST_PORT     = 16'h0606;
  localparam logic [15:0] REG_TX_DROPPED    = 16'h0608;
  localparam logic [15:0] REG_OFFSET        = 16'h0300;
  localparam logic [15:0] REG_REBOOT        = 16'h000F;
  localparam logic [15:0] REG_PEAK_CONTROL  = 16'h0520;
  localparam logic [15:0] REG_SNAP_CONTROL  = 16'h0800;
  localparam logic [15:0] REG_FLASH_STATUS  = 16'h0902;
  localparam logic [15:0] REG_ADC_SPI       = 16'h0704;

  localparam logic [31:0] REBOOT_KEY        = 32'h5245_424F;
  localparam int          BLOCK_SAMPLES     = 512;

  // -------------------------------------------------------------------------
  // Readout bounds
  // -------------------------------------------------------------------------
  // A frame takes 66 line bytes besides its UDP payload: preamble and SFD 8,
  // MAC header 14, IPv4 20, UDP 8, FCS 4 and gap 12.
  localparam int  FRAME_OVERHEAD_BYTES = 66;

  // The peak-hold readout of the full grid, 32 packets of 4 x 160 pixels,
  // has its last packet off the link 0.72 ms after the request, 22.5 us a
  // packet. A readout of a smaller grid is held to 22.5 us for each of its
  // packets, because its smaller packets still wait for the launch and the
  // first reads.
  localparam real PEAK_READOUT_BOUND_US   = 720.0;
  localparam real PEAK_READOUT_PACKETS    = 32.0;

  // A full snapshot of 4,096 blocks of 24 + 1,024 payload bytes takes at
  // most 49.2 ms, 12.01 us a block, with a small grid imaged meanwhile.
  // Shorter blocks are held to their share of it by line bytes, 3.39 us for
  // the 314 line bytes of a 112-sample block.
  localparam real SNAP_READOUT_BOUND_US   = 49200.0;
  localparam real SNAP_READOUT_LINE_BYTES = 4096 * (24 + 1024 + FRAME_OVERHEAD_BYTES);

  localparam logic [3:0]  COMMIT_OK         = 4'd0;
  localparam logic [3:0]  COMMIT_PENDING    = 4'd1;

  // Device addresses, replaced by those of the case's user sector record
  logic [47:0] device_mac = DEVICE_MAC;
  logic [31:0] device_ip  = DEVICE_IP;

  // -------------------------------------------------------------------------
  // Counts
  // -------------------------------------------------------------------------
  int requests          = 0;
  int retries           = 0;
  int register_failures = 0;
  int other_frames      = 0;
  int drop_responses    = 0;
  int gate_packets      = 0;
  int unknown_packets   = 0;
  int icmp_frames       = 0;
  int arp_frames        = 0;
  int flood_responses   = 0;
  bit flooding          = 1'b0;

  // -------------------------------------------------------------------------
  // Firings seen on the trigger pins
  // -------------------------------------------------------------------------
  int          frame_now    = -1;
  int          firing_now   = -1;
  logic [31:0] trig_last    = '0;
  longint      last_trigger = 0;
  longint      last_packet  = 0;

  longint      trigger_period_ps = 0;    // checked when not zero
  int          trigger_gaps      = 0;
  int          trigger_intervals = 0;
  bit          run_ended         = 1'b0;  // set once WAIT_STOPPED sees bit 0 clear

  always @(pulse_trig) begin
    logic [31:0] rising;
    rising    = pulse_trig & ~trig_last;
    trig_last = pulse_trig;
    for (int k = 0; k < 32; k++)
      if (rising[k]) begin
        if (k == 0 || frame_now < 0) frame_now++;
        firing_now   = k;

        // The first trigger of a new run is not measured, because its
        // distance from the run before is set by the host
        if (trigger_period_ps > 0 && last_trigger > 0 && !run_ended) begin
          trigger_intervals++;
          if ($time - last_trigger != trigger_period_ps) begin
            trigger_gaps++;
            if (trigger_gaps <= 8)
              $display("[%0t] host: trigger %0d of frame %0d after %0d ps", $time, k, frame_now,
                       $time - last_trigger);
          end
        end
        run_ended    = 1'b0;
        last_trigger = $time;
      end
  end

  // -------------------------------------------------------------------------
  // UDP over IPv4 over Ethernet
  // -------------------------------------------------------------------------
  logic [15:0] ip_id = 16'h1000;

  // Echo request of the given data length, then an ARP request for the
  // device address
  task automatic send_icmp_echo(int data_length);
    eth_frame     frame = new;
    byte unsigned octets[$];
    int           ip_length = 20 + 8 + data_length;
    logic [15:0]  checksum;

    for (int i = 5; i >= 0; i--) octets.push_back(device_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) octets.push_back(HOST_MAC[8*i +: 8]);
    octets.push_back(8'h08); octets.push_back(8'h00);
    octets.push_back(8'h45); octets.push_back(8'h00);
    octets.push_back(ip_length[15:8]); octets.push_back(ip_length[7:0]);
    octets.push_back(ip_id[15:8]); octets.push_back(ip_id[7:0]);
    octets.push_back(8'h40); octets.push_back(8'h00);
    octets.push_back(8'd64); octets.push_back(8'd1);
    octets.push_back(8'h00); octets.push_back(8'h00);
    for (int i = 3; i >= 0; i--) octets.push_back(HOST_IP[8*i +: 8]);
    for (int i = 3; i >= 0; i--) octets.push_back(device_ip[8*i +: 8]);
    checksum = fold16(add16(0, octets, 14, 20));
    octets[24] = checksum[15:8];
    octets[25] = checksum[7:0];

    octets.push_back(8'd8); octets.push_back(8'd0);
    octets.push_back(8'h00); octets.push_back(8'h00);
    octets.push_back(8'h12); octets.push_back(8'h34);
    octets.push_back(ip_id[15:8]); octets.push_back(ip_id[7:0]);
    ip_id++;
    for (int i = 0; i < data_length; i++) octets.push_back(8'(i * 7 + 3));
    checksum = fold16(add16(0, octets, 34, 8 + data_length));
    octets[36] = checksum[15:8];
    octets[37] = checksum[7:0];

    frame.data = octets;
    to_device.push_back(frame);
  endtask

  task automatic send_arp_request();
    eth_frame     frame = new;
    byte unsigned octets[$];

    repeat (6) octets.push_back(8'hFF);
    for (int i = 5; i >= 0; i--) octets.push_back(HOST_MAC[8*i +: 8]);
    octets.push_back(8'h08); octets.push_back(8'h06);
    octets.push_back(8'h00); octets.push_back(8'h01);
    octets.push_back(8'h08); octets.push_back(8'h00);
    octets.push_back(8'd6);  octets.push_back(8'd4);
    octets.push_back(8'h00); octets.push_back(8'h01);
    for (int i = 5; i >= 0; i--) octets.push_back(HOST_MAC[8*i +: 8]);
    for (int i = 3; i >= 0; i--) octets.push_back(HOST_IP[8*i +: 8]);
    repeat (6) octets.push_back(8'h00);
    for (int i = 3; i >= 0; i--) octets.push_back(device_ip[8*i +: 8]);

    frame.data = octets;
    to_device.push_back(frame);
  endtask

  task automatic send_udp(logic [15:0] source_port, logic [15:0] dest_port,
                          const ref byte unsigned payload[$]);
    eth_frame     frame = new;
    byte unsigned octets[$];
    int           udp_length = 8 + payload.size();
    int           ip_length  = 20 + udp_length;
    logic [31:0]  sum;
    logic [15:0]  checksum;

    for (int i = 5; i >= 0; i--) octets.push_back(device_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) octets.push_back(HOST_MAC[8*i +: 8]);
    octets.push_back(8'h08); octets.push_back(8'h00);

    // IPv4 header
    octets.push_back(8'h45); octets.push_back(8'h00);
    octets.push_back(ip_length[15:8]); octets.push_back(ip_length[7:0]);
    octets.push_back(ip_id[15:8]); octets.push_back(ip_id[7:0]);
    ip_id++;
    octets.push_back(8'h40); octets.push_back(8'h00);
    octets.push_back(8'd64); octets.push_back(8'd17);
    octets.push_back(8'h00); octets.push_back(8'h00);
    for (int i = 3; i >= 0; i--) octets.push_back(HOST_IP[8*i +: 8]);
    for (int i = 3; i >= 0; i--) octets.push_back(device_ip[8*i +: 8]);
    checksum = fold16(add16(0, octets, 14, 20));
    octets[24] = checksum[15:8];
    octets[25] = checksum[7:0];

    // UDP header and payload
    octets.push_back(source_port[15:8]); octets.push_back(source_port[7:0]);
    octets.push_back(dest_port[15:8]);   octets.push_back(dest_port[7:0]);
    octets.push_back(udp_length[15:8]);  octets.push_back(udp_length[7:0]);
    octets.push_back(8'h00); octets.push_back(8'h00);
    foreach (payload[i]) octets.push_back(payload[i]);

    // Pseudo-header, header and payload
    sum = add16(0, octets, 26, 8);
    sum += 17 + udp_length;
    sum = add16(sum, octets, 34, udp_length);
    checksum = fold16(sum);
    if (checksum == 0) checksum = 16'hFFFF;
    octets[40] = checksum[15:8];
    octets[41] = checksum[7:0];

    frame.data = octets;
    to_device.push_back(frame);
  endtask

  function automatic logic [15:0] get16(const ref byte unsigned octets[$], input int at);
    return {octets[at], octets[at+1]};
  endfunction

  function automatic logic [31:0] get32(const ref byte unsigned octets[$], input int at);
    return {octets[at], octets[at+1], octets[at+2], octets[at+3]};
  endfunction

  function automatic logic [47:0] get48(const ref byte unsigned octets[$], input int at);
    return {get16(octets, at), get32(octets, at + 2)};
  endfunction

  // Checks the Ethernet, IPv4 and UDP layers; returns 0 for a frame that
  // is not IPv4 and fails the scoreboard for a malformed one.
  function automatic bit open_udp(input byte unsigned octets[$], output logic [15:0] source_port,
                                  output logic [15:0] dest_port, output int payload_at,
                                  output int payload_length);
    int          ip_length, udp_length;
    logic [31:0] sum;
    string       why = "";

    if (octets.size() >= 14 && get16(octets, 12) == 16'h0806) begin
      arp_frames++;
      return 1'b0;
    end
    if (octets.size() < 14 || get16(octets, 12) != 16'h0800) begin
      other_frames++;
      return 1'b0;
    end
    if (octets.size() >= 42 && octets[23] == 8'd1 && get48(octets, 0) == HOST_MAC) begin
      icmp_frames++;
      return 1'b0;
    end
    if (octets.size() < 42)                          why = "short IPv4 frame";
    else if (get48(octets, 0) != HOST_MAC)           why = "destination MAC";
    else if (get48(octets, 6) != device_mac)         why = "source MAC";
    else if (octets[14] != 8'h45)                    why = "IPv4 version or header length";
    else if (fold16(add16(0, octets, 14, 20)) != 0)  why = "IPv4 header checksum";
    else if (octets[23] != 8'd17)                    why = "IP protocol";
    else if ((get16(octets, 20) & 16'h3FFF) != 0)    why = "IP fragment";
    else if (get32(octets, 26) != device_ip)         why = "source IP";
    else if (get32(octets, 30) != HOST_IP)           why = "destination IP";

    if (why == "") begin
      ip_length  = get16(octets, 16);
      udp_length = get16(octets, 38);
      if (ip_length + 14 > octets.size() || ip_length < 28) why = "IP total length";
      else if (udp_length != ip_length - 20)                why = "UDP length";
      else if (get16(octets, 40) != 0) begin
        sum = add16(0, octets, 26, 8);
        sum += 17 + udp_length;
        sum = add16(sum, octets, 34, udp_length);
        if (fold16(sum) != 0) why = "UDP checksum";
      end
    end

    if (why != "") begin
      fail({"host: received frame with bad ", why});
      return 1'b0;
    end
    source_port    = get16(octets, 34);
    dest_port      = get16(octets, 36);
    payload_at     = 42;
    payload_length = udp_length - 8;
    return 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Receive dispatch
  // -------------------------------------------------------------------------
  eth_frame responses[$];

  initial begin
    automatic int handled = 0;
    forever begin
      wait (from_device_count != handled);
      while (from_device.size() > 0) begin
        automatic eth_frame frame = from_device.pop_front();
        logic [15:0]        source_port, dest_port;
        int                 at, length;
        handled++;
        if (!open_udp(frame.data, source_port, dest_port, at, length)) continue;
        if (dest_port != HOST_PORT)
          fail($sformatf("host: datagram to port 0x%04h", dest_port));
        else if (source_port == REGISTER_PORT) begin
          automatic eth_frame payload = new;
          for (int i = 0; i < length; i++) payload.data.push_back(frame.data[at + i]);
          payload.time_ps = $time;
          if (flooding)
            flood_responses++;
          else if (drop_responses > 0) begin
            drop_responses--;
            $display("[%0t] host: response dropped on purpose", $time);
          end else
            responses.push_back(payload);
        end else if (source_port == STREAM_PORT)
          stream_packet(frame.data, at, length);
        else
          fail($sformatf("host: datagram from port 0x%04h", source_port));
      end
      handled = from_device_count;
    end
  end

  // -------------------------------------------------------------------------
  // Register protocol
  // -------------------------------------------------------------------------
  // The session opens with a read at sequence 0; later requests count from
  // 1 and wrap from 65,535 to 1
  logic [15:0] sequence_number = 16'hFFFF;
  bit          session_open    = 1'b0;
  byte unsigned last_request[$];

  // One request with retries. The same sequence number is sent again on a
  // time-out, so the device must answer with its stored response.
  longint answer_time = 0;     // arrival of the last answered response

  task automatic transact(input bit write, input logic [15:0] address,
                          ref logic [31:0] words[$], input int count,
                          output logic [15:0] status, output logic [15:0] reached,
                          input bit quiet = 1'b0);
    byte unsigned request[$];
    logic [7:0]   op = write ? OP_WRITE : OP_READ;
    bit           answered = 1'b0;

    if (!session_open) begin
      sequence_number = 16'd0;
      session_open    = 1'b1;
      if (write) fail("host: a session must open with a read");
    end else
      sequence_number = (sequence_number == 16'hFFFF) ? 16'd1 : sequence_number + 16'd1;
    requests++;
    request.push_back(REG_MAGIC[15:8]);       request.push_back(REG_MAGIC[7:0]);
    request.push_back(8'd1);                  request.push_back(op);
    request.push_back(SESSION[15:8]);         request.push_back(SESSION[7:0]);
    request.push_back(sequence_number[15:8]); request.push_back(sequence_number[7:0]);
    request.push_back(address[15:8]);         request.push_back(address[7:0]);
    request.push_back(8'(count >> 8));        request.push_back(8'(count));
    repeat (4) request.push_back(8'h00);
    if (write)
      for (int i = 0; i < count; i++)
        for (int b = 3; b >= 0; b--) request.push_back(words[i][8*b +: 8]);

    last_request = request;
    status  = NO_RESPONSE;
    reached = address;
    for (int attempt = 0; attempt <= RETRIES && !answered; attempt++) begin
      longint deadline = $time + RESPONSE_TIMEOUT_PS;
      if (attempt > 0) retries++;
      send_udp(HOST_PORT, REGISTER_PORT, request);
      while (!answered && $time < deadline) begin
        #(200_000);
        while (responses.size() > 0 && !answered) begin
          eth_frame     response = responses.pop_front();
          byte unsigned reply[$] = response.data;
          if (reply.size() < 16 || get16(reply, 0) != REG_MAGIC || reply[2] != 8'd1) begin
            fail("host: malformed register response");
            continue;
          end
          if (get16(reply, 4) != SESSION || get16(reply, 6) != sequence_number) begin
            $display("[%0t] host: stale response to sequence %0d dropped", $time, get16(reply, 6));
            continue;
          end
          answered    = 1'b1;
          answer_time = response.time_ps;
          if (reply[3] != (op | 8'h80))
            fail($sformatf("host: response op 0x%02h to op 0x%02h", reply[3], op));
          if (get16(reply, 14) != 0)
            fail("host: response reserved field not zero");
          status  = get16(reply, 12);
          reached = get16(reply, 8);
          if (!write && status == STATUS_OK) begin
            if (get16(reply, 10) != count || reply.size() < 16 + 4 * count)
              fail($sformatf("host: read of %0d words answered with %0d", count, get16(reply, 10)));
            else begin
              words.delete();
              for (int i = 0; i < count; i++) words.push_back(get32(reply, 16 + 4 * i));
            end
          end
        end
      end
    end
    if (!answered && !quiet) begin
      register_failures++;
      fail($sformatf("host: no response to sequence %0d at 0x%04h after %0d tries",
                     sequence_number, address, RETRIES + 1));
    end
  endtask

  // Writes one register, repeating while the device answers busy
  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                output logic [15:0] status);
    logic [31:0] words[$];
    logic [15:0] reached;
    words.push_back(value);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      transact(1'b1, address, words, 1, status, reached);
      if (status != STATUS_BUSY) break;
      #(POLL_PS / 4);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               output logic [15:0] status, input bit quiet = 1'b0);
    logic [31:0] words[$];
    logic [15:0] reached;
    transact(1'b0, address, words, 1, status, reached, quiet);
    value = (status == STATUS_OK && words.size() > 0) ? words[0] : 32'hDEAD_BEEF;
  endtask

  task automatic write_checked(input logic [15:0] address, input logic [31:0] value);
    logic [15:0] status;
    write_register(address, value, status);
    if (status != STATUS_OK) begin
      register_failures++;
      if (status != NO_RESPONSE)
        fail($sformatf("host: write 0x%08h to 0x%04h, status %0d", value, address, status));
    end
  endtask

  // -------------------------------------------------------------------------
  // Frame rules
  // -------------------------------------------------------------------------
  // A frame is held to the rule of frame_rules.txt, exact when there is none.
  // Any frame that arrives without flags must match the expected image.
  int          lost_packets = 0;       // image and gate packets of lossy frames
  int          recovered_at = -1;      // first clean frame of a recover run
  int          frame_image  [int];     // image a frame was held to, see frame_key
  logic [15:0] frame_header [int];     // flags in the frame's image packets

  function automatic string rule_of(int frame);
    return test_case.rule_kind[frame];
  endfunction

  function automatic string flags_fault(int frame, logic [15:0] flags);
    string       kind     = rule_of(frame);
    logic [15:0] required = test_case.rule_required[frame];
    logic [15:0] allowed  = test_case.rule_allowed[frame];
    if (kind == "exact")
      return (flags == test_case.flags[frame]) ? ""
             : $sformatf("flags 0x%04h, 0x%04h expected", flags, test_case.flags[frame]);
    if (kind == "recover" && flags == 0) return "";
    if ((flags & required) != required || (flags & ~allowed) != 0)
      return $sformatf("flags 0x%04h, 0x%04h required and 0x%04h allowed", flags, required,
                       allowed);
    if (kind == "recover" && recovered_at >= 0 && recovered_at < frame)
      return $sformatf("flags 0x%04h after the clean frame %0d", flags, recovered_at);
    return "";
  endfunction

  // -1 for the expected image, -2 for none, otherwise frame * 16 + the mask
  // of silent ADCs, taken from the ADC bits of the flags. A slip, a cut pass
  // or an sram or img reset leaves the amplitudes undefined.
  localparam logic [15:0] UNDEFINED_FLAGS = 16'h002E;

  function automatic int frame_key(int frame, logic [15:0] flags);
    string kind = rule_of(frame);
    if (flags == 0 || kind == "exact" || kind == "image") return -1;
    if (kind == "flags" || (flags & UNDEFINED_FLAGS) != 0) return -2;
    return frame * 16 + int'(flags[11:8]);
  endfunction

  function automatic void next_rule_frame(int frame, logic [15:0] flags, bit complete);
    if (rule_of(frame) != "recover")
      recovered_at = -1;
    else if (complete && flags == 0 && recovered_at < 0)
      recovered_at = frame;
  endfunction

  // -------------------------------------------------------------------------
  // Image stream
  // -------------------------------------------------------------------------
  int          next_frame      = 0;      // next frame number expected
  int          current_frame   = -1;
  int          next_packet     = 0;
  int          frames_done     = 0;
  bit          frame_ok;
  logic [15:0] frame_flags;
  logic [15:0] frame_generation;
  logic [15:0] last_generation = 0;
  logic [15:0] amplitudes[];
  bit          column_seen[];

  // Frame numbers start again at 0 with every run, so the packets of a
  // later run are held to the case frames from run_first_frame on
  int          run_first_frame = 0;

  // +dump=PREFIX writes every received image to PREFIX_frameN.hex
  string dump_prefix = "";

  initial void'($value$plusargs("dump=%s", dump_prefix));

  function automatic void dump_frame(int number);
    int fd = $fopen($sformatf("%s_frame%0d.hex", dump_prefix, number), "w");
    if (fd == 0) return;
    foreach (amplitudes[n]) $fdisplay(fd, "%04h", amplitudes[n]);
    $fclose(fd);
  endfunction

  function automatic void finish_frame(bit complete);
    int    columns = test_case.columns;
    int    rows    = test_case.rows;
    int    errors  = 0;
    int    number  = current_frame;
    int    key;
    int    seen    = 0;
    string why;

    foreach (column_seen[c]) seen += column_seen[c];
    frame_header[number] = frame_flags;
    why = flags_fault(number, frame_flags);
    if (why != "") begin
      $display("  frame %0d %s", number, why);
      frame_ok = 1'b0;
    end
    key = frame_key(number, frame_flags);
    if (key >= 0 && !test_case.silent_image.exists(key)) begin
      $display("  frame %0d: no expected image with ADC mask 0x%0h silent", number, key % 16);
      frame_ok = 1'b0;
      key      = -2;
    end
    frame_image[number] = key;

    if (!complete && !test_case.rule_lossy[number])
      fail($sformatf("frame %0d: packets up to %0d of %0d received", number, next_packet,
                     columns / 4));
    else begin
      if (!complete || seen < columns) begin
        lost_packets += (columns - seen) / 4;
        $display("[%0t] host: frame %0d lost %0d of %0d image packets", $time, number,
                 (columns - seen) / 4, columns / 4);
      end
      if (key != -2)
        for (int n = 0; n < columns * rows; n++) begin
          logic [15:0] expected;
          if (!column_seen[n / rows]) continue;
          expected = (key == -1) ? test_case.image[number * columns * rows + n]
                                 : test_case.silent_image[key][n];
          if (amplitudes[n] !== expected) begin
            if (errors < 8)
              $display("  frame %0d column %0d row %0d: 0x%04h, 0x%04h expected",
                       number, n / rows, n % rows, amplitudes[n], expected);
            errors++;
          end
        end
      check(frame_ok && errors == 0,
            $sformatf("frame %0d: %0d of %0d columns, %s, %0d mismatches, flags 0x%04h, generation %0d",
                      number, seen, columns,
                      (key == -2) ? "amplitudes not compared" :
                      (key == -1) ? "expected image" :
                      $sformatf("image with ADC mask 0x%0h silent", key % 16),
                      errors, frame_flags, frame_generation));
    end
    if (dump_prefix != "") dump_frame(number);
    next_rule_frame(number, frame_flags, complete && seen == columns);
    last_generation = frame_generation;
    current_frame   = -1;
    frames_done++;
  endfunction

  // Frames that sent no image packet at all
  function automatic void skip_frames(int upto);
    for (int missing = next_frame; missing < upto && missing < test_case.frames; missing++) begin
      if (rule_of(missing) == "snapshot")
        pass($sformatf("frame %0d: snapshot frame, no image packets", missing));
      else if (rule_of(missing) == "lost")
        pass($sformatf("frame %0d: lost whole, no image packets", missing));
      else if (test_case.rule_lossy[missing]) begin
        lost_packets += test_case.columns / 4;
        $display("[%0t] host: frame %0d lost all %0d image packets", $time, missing,
                 test_case.columns / 4);
        if (rule_of(missing) != "recover") recovered_at = -1;
      end else
        fail($sformatf("frame %0d: no packets received", missing));
      frames_done++;
    end
    if (upto > next_frame) next_frame = upto;
  endfunction

  // Line bytes of a frame add the preamble and SFD, the FCS and the
  // shortest inter-frame gap to the Ethernet header and payload
  localparam int LINE_OVERHEAD = 8 + 4 + 12;

  function automatic void note_stream(int frame, logic [7:0] kind, logic [15:0] flags, int length,
                                      int frame_bytes);
    if (!stream_last_ps.exists(frame)) begin
      stream_image_packets[frame] = 0;
      stream_gate_packets[frame]  = 0;
      stream_image_bytes[frame]   = 0;
      stream_gate_bytes[frame]    = 0;
      stream_line_bytes[frame]    = 0;
      stream_flagged[frame]       = 0;
    end
    if (kind == 8'd1) begin
      stream_image_packets[frame]++;
      stream_image_bytes[frame] += length;
    end else begin
      stream_gate_packets[frame]++;
      stream_gate_bytes[frame] += length;
    end
    stream_line_bytes[frame] += frame_bytes + LINE_OVERHEAD;
    stream_last_ps[frame] = $time;
    if (flags != 0) stream_flagged[frame] = 1;
  endfunction

  function automatic void stream_packet(input byte unsigned octets[$], input int at,
                                        input int length);
    logic [7:0]  kind;
    logic [31:0] frame;
    logic [15:0] generation, flags, first_column, columns, rows, index, packets;
    string       why = "";

    if (length < 24 || get16(octets, at) != STREAM_MAGIC || octets[at + 2] != 8'd1) begin
      fail("host: malformed stream packet");
      return;
    end
    last_packet  = $time;
    kind         = octets[at + 3];
    frame        = get32(octets, at + 4);
    // A snapshot block is mapped with the run in which it arrives, so a case
    // reads a snapshot's blocks before the next run starts
    if (kind == 8'd1 || kind == 8'd2 || kind == 8'd4) frame += run_frame_base + run_first_frame;
    generation   = get16(octets, at + 8);
    flags        = get16(octets, at + 10);
    first_column = get16(octets, at + 12);
    columns      = get16(octets, at + 14);
    rows         = get16(octets, at + 16);
    index        = get16(octets, at + 18);
    packets      = get16(octets, at + 20);

    note_arrival(kind, int'(frame), octets.size());
    if (kind == 8'd1 || kind == 8'd2) note_stream(int'(frame), kind, flags, length, octets.size());
    if (kind == 8'd2) begin
      gate_packets++;
      gate_packet(octets, at, length, frame, generation, flags, first_column, columns, rows, index,
                  packets);
      return;
    end
    if (kind == 8'd3) begin
      peak_packet(octets, at, length);
      return;
    end
    if (kind == 8'd4) begin
      snapshot_block(octets, at, length);
      return;
    end
    if (kind != 8'd1) begin
      unknown_packets++;
      return;
    end
    if (test_case == null) begin
      fail("host: image packet without a test case");
      return;
    end

    // A new frame closes the open one
    if (current_frame >= 0 && frame != current_frame) finish_frame(1'b0);
    if (current_frame < 0) begin
      if (frame >= test_case.frames) begin
        fail($sformatf("host: image packet of frame %0d, beyond the %0d expected",
                       frame, test_case.frames));
        return;
      end
      if (frame < next_frame)
        fail($sformatf("host: frame %0d received, %0d expected next", frame, next_frame));
      else
        skip_frames(int'(frame));
      if (rule_of(frame) == "snapshot" || rule_of(frame) == "lost") begin
        fail($sformatf("host: image packet of the %s frame %0d", rule_of(frame), frame));
        return;
      end
      current_frame    = frame;
      next_frame       = frame + 1;
      next_packet      = 0;
      frame_ok         = 1'b1;
      frame_flags      = flags;
      frame_generation = generation;
      amplitudes       = new[test_case.columns * test_case.rows];
      column_seen      = new[test_case.columns];
      if (generation < last_generation) begin
        $display("  frame %0d generation %0d after %0d", frame, generation, last_generation);
        frame_ok = 1'b0;
      end
    end

    // Header of this packet; a packet after a gap is still taken, so a lost
    // packet fails its frame instead of stalling the run
    if (index < next_packet) begin
      $display("  frame %0d packet %0d repeated or out of order", frame, index);
      frame_ok = 1'b0;
      return;
    end
    if (index > next_packet && !test_case.rule_lossy[frame]) begin
      $display("  frame %0d packets %0d to %0d missing", frame, next_packet, index - 1);
      frame_ok = 1'b0;
    end
    if (get16(octets, at + 22) != 0)            why = "reserved field";
    else if (packets != test_case.columns / 4)  why = $sformatf("%0d packets in frame", packets);
    else if (columns != 4)                      why = $sformatf("%0d columns", columns);
    else if (first_column != 4 * index)         why = $sformatf("first column %0d", first_column);
    else if (rows != test_case.rows)            why = $sformatf("%0d rows", rows);
    else if (length != 24 + 2 * columns * rows) why = $sformatf("payload of %0d bytes", length);
    else if ((frame_flags & ~flags) != 0 || ((flags ^ frame_flags) & ~FLAG_SRAM_RESET) != 0)
      why = "flags differ between packets";
    else if (generation != frame_generation)    why = "generation differs between packets";
    if (why != "") begin
      $display("  frame %0d packet %0d: %s", frame, index, why);
      frame_ok = 1'b0;
    end

    if (columns == 4 && rows == test_case.rows && length == 24 + 2 * columns * rows &&
        first_column + columns <= test_case.columns) begin
      for (int n = 0; n < columns * rows; n++)
        amplitudes[first_column * rows + n] = get16(octets, at + 24 + 2 * n);
      for (int c = 0; c < columns; c++) column_seen[first_column + c] = 1'b1;
    end
    // An sram reset that cuts the readout adds SRAM_RESET to the packets
    // completed after it, so a frame is held to the union of its flags
    frame_flags = frame_flags | flags;
    next_packet = index + 1;
    if (next_packet >= test_case.columns / 4) finish_frame(1'b1);
  endfunction

  // -------------------------------------------------------------------------
  // Gate stream
  // -------------------------------------------------------------------------
  // Up to 32 columns per packet, each with gates 0 to 3 as amplitude and row
  int gates_done      = 0;
  int gate_frame      = -1;
  int next_gate_frame = 0;
  int next_gate       = 0;
  int gate_errors;
  bit gate_ok;

  function automatic int gate_packets_per_frame();
    return (test_case.columns + 31) / 32;
  endfunction

  function automatic void finish_gates(bit complete);
    if (!complete && test_case.rule_lossy[gate_frame]) begin
      lost_packets += gate_packets_per_frame() - next_gate;
      $display("[%0t] host: frame %0d lost %0d gate packets", $time, gate_frame,
               gate_packets_per_frame() - next_gate);
    end else if (!complete)
      fail($sformatf("frame %0d gates: packets up to %0d received", gate_frame, next_gate));
    else
      check(gate_ok && gate_errors == 0,
            $sformatf("frame %0d gates: %0d results, %0d mismatches", gate_frame,
                      test_case.columns * 4, gate_errors));
    gate_frame = -1;
    gates_done++;
  endfunction

  function automatic void skip_gate_frames(int upto);
    for (int missing = next_gate_frame; missing < upto && missing < test_case.frames;
         missing++) begin
      if (rule_of(missing) == "snapshot" || rule_of(missing) == "lost")
        ;
      else if (test_case.rule_lossy[missing]) begin
        lost_packets += gate_packets_per_frame();
        $display("[%0t] host: frame %0d lost all gate packets", $time, missing);
      end else
        fail($sformatf("frame %0d gates: no packets received", missing));
      gates_done++;
    end
    if (upto > next_gate_frame) next_gate_frame = upto;
  endfunction

  function automatic void gate_packet(input byte unsigned octets[$], input int at,
                                      input int length,
                                      input logic [31:0] frame, input logic [15:0] generation,
                                      input logic [15:0] flags, input logic [15:0] first_column,
                                      input logic [15:0] columns, input logic [15:0] gates,
                                      input logic [15:0] index, input logic [15:0] packets);
    int    expected_packets;
    int    key;
    string why;
    if (test_case == null || !test_case.has_gates) return;
    expected_packets = gate_packets_per_frame();

    if (gate_frame >= 0 && frame != gate_frame) finish_gates(1'b0);
    if (gate_frame < 0) begin
      if (frame >= test_case.frames) begin
        fail($sformatf("host: gate packet of frame %0d, beyond the %0d expected",
                       frame, test_case.frames));
        return;
      end
      if (frame < next_gate_frame)
        fail($sformatf("host: gates of frame %0d received, %0d expected next", frame,
                       next_gate_frame));
      else
        skip_gate_frames(int'(frame));
      if (rule_of(frame) == "snapshot" || rule_of(frame) == "lost") begin
        fail($sformatf("host: gate packet of the %s frame %0d", rule_of(frame), frame));
        return;
      end
      gate_frame      = frame;
      next_gate_frame = frame + 1;
      next_gate       = 0;
      gate_errors     = 0;
      gate_ok         = 1'b1;
    end

    // The gate results follow the image the frame's packets were held to
    if (frame_header.exists(frame)) begin
      why = (flags == frame_header[frame]) ? "" : "flags differ from the image packets";
      key = frame_image[frame];
    end else begin
      why = flags_fault(frame, flags);
      key = frame_key(frame, flags);
      if (key >= 0 && !test_case.silent_gates.exists(key)) key = -2;
    end
    if (index != next_gate || packets != expected_packets || gates != 4 ||
        first_column != 32 * index || first_column + columns > test_case.columns ||
        length != 24 + 16 * columns || why != "") begin
      $display("  frame %0d gate packet %0d: index, count, columns, gates, length or flags %s",
               frame, index, why);
      gate_ok = 1'b0;
    end
    if (key != -2 && length == 24 + 16 * columns && first_column + columns <= test_case.columns)
      for (int c = 0; c < columns; c++)
        for (int g = 0; g < 4; g++) begin
          logic [31:0] got      = get32(octets, at + 24 + 16 * c + 4 * g);
          logic [31:0] expected;
          expected = (key == -1)
                   ? test_case.gates[(frame * test_case.columns + first_column + c) * 4 + g]
                   : test_case.silent_gates[key][(first_column + c) * 4 + g];
          if (got != expected) begin
            if (gate_errors < 8)
              $display("  frame %0d column %0d gate %0d: 0x%04h at row %0d, %s",
                       frame, first_column + c, g, got[31:16], got[15:0],
                       $sformatf("0x%04h at row %0d expected", expected[31:16], expected[15:0]));
            gate_errors++;
          end
        end
    next_gate = index + 1;
    if (next_gate >= expected_packets) finish_gates(1'b1);
  endfunction
  // -------------------------------------------------------------------------
  // Peak-hold readouts
  // -------------------------------------------------------------------------
  // Each readout of the script is held to the next one of expected_peak.hex,
  // payload word for word, where a pixel that an abandoned fold reached may
  // instead hold its word of expected_peak_cut.hex
  int     peak_readout  = -1;    // readout being collected
  int     peak_next     = 0;     // next readout of the file
  int     peak_received = 0;
  int     peak_errors   = 0;
  int     peak_strays   = 0;
  int     peak_reached  = 0;     // words equal to the cut value alone
  int     peak_bytes    = 0;     // line bytes of the readout's packets
  longint peak_last_time = 0;
  longint peak_last_ps   = 0;

  function automatic void peak_packet(input byte unsigned octets[$], input int at,
                                      input int length);
    int words, first;
    if (peak_readout < 0 || peak_received >= test_case.peak_packets[peak_readout]) begin
      peak_strays++;
      fail($sformatf("host: peak-hold packet %0d with no readout requested",
                     get16(octets, at + 18)));
      return;
    end
    peak_last_ps = $time;
    words = test_case.peak_words[peak_readout];
    first = test_case.peak_first[peak_readout] + peak_received * words;
    peak_last_time = $time;
    peak_bytes += length + FRAME_OVERHEAD_BYTES;
    if (length != 2 * words) begin
      if (peak_errors < 8)
        $display("  peak-hold packet %0d: %0d bytes, %0d expected", peak_received, length,
                 2 * words);
      peak_errors++;
    end else
      for (int n = 0; n < words; n++) begin
        logic [15:0] got  = get16(octets, at + 2 * n);
        logic [15:0] kept = test_case.peak_payload[first + n];
        logic [15:0] cut  = test_case.peak_cut[first + n];
        if (got == cut && got != kept) peak_reached++;
        if (got != kept && got != cut) begin
          if (peak_errors < 8)
            $display("  peak-hold packet %0d word %0d: 0x%04h, 0x%04h expected%s", peak_received,
                     n, got, kept, (cut == kept) ? "" : $sformatf(" or 0x%04h", cut));
          peak_errors++;
        end
      end
    peak_received++;
  endfunction

  // Whether a word of the readout may take a cut fold's value
  function automatic bit cut_readout(int readout);
    int first = test_case.peak_first[readout];
    int count = test_case.peak_packets[readout] * test_case.peak_words[readout];
    for (int n = first; n < first + count; n++)
      if (test_case.peak_cut[n] != test_case.peak_payload[n]) return 1'b1;
    return 1'b0;
  endfunction

  // Requests the readout and waits for its packets, at most 2 ms apart. The
  // readout time runs from the arrival of the request's response to that of
  // the last packet.
  task automatic peak_read(input string where);
    longint last = $time;
    longint requested;
    int     seen = 0;
    longint began;
    real    took_us, bound_us;

    if (peak_next >= test_case.peak_packets.size()) begin
      fail({where, ": no expected readout left in expected_peak.hex"});
      return;
    end
    peak_readout   = peak_next++;
    peak_received  = 0;
    peak_errors    = 0;
    peak_reached   = 0;
    peak_bytes     = 0;
    peak_last_time = 0;
    write_checked(REG_PEAK_CONTROL, 32'h2);
    requested = answer_time;
    began     = answer_time;
    while (peak_received < test_case.peak_packets[peak_readout] && $time - last < QUIET_PS) begin
      #(1_000_000);
      if (peak_received != seen) begin
        seen = peak_received;
        last = $time;
      end
    end
    if (peak_received == test_case.peak_packets[peak_readout])
      peak_readout_ps.push_back(peak_last_ps - requested);
    check(peak_received == test_case.peak_packets[peak_readout] && peak_errors == 0,
          $sformatf("%s: readout %0d, %0d of %0d packets, %0d word mismatches%s", where,
                    peak_readout, peak_received, test_case.peak_packets[peak_readout],
                    peak_errors, cut_readout(peak_readout)
                    ? $sformatf(", %0d words at the cut fold's value", peak_reached) : ""));

    if (peak_received == 0) return;
    took_us  = real'(peak_last_time - began) / 1.0e6;
    bound_us = PEAK_READOUT_BOUND_US * peak_received / PEAK_READOUT_PACKETS;
    check(took_us <= bound_us,
          $sformatf("%s: readout pace, %0d packets of %0d line bytes in %0.1f us, bound %0.1f us",
                    where, peak_received, peak_bytes, took_us, bound_us));
  endtask

  // A readout asked for ahead of other traffic is collected in the
  // background and has no pace bound, since a busy link may hold its packets
  // for as long as it stays busy
  bit peak_behind = 1'b0;
  bit peak_asked  = 1'b0;

  task automatic peak_send(input string where, input bit cut = 1'b0);
    if (peak_behind) begin
      fail({where, ": a background readout is still open"});
      return;
    end
    if (peak_next >= test_case.peak_packets.size()) begin
      fail({where, ": no expected readout left in expected_peak.hex"});
      return;
    end
    peak_behind = 1'b1;
    peak_asked  = 1'b0;
    fork
      peak_collect(where, cut);
    join_none
    wait (peak_asked);
  endtask

  // A readout that a reset may end early is taken as ended once no packet
  // has arrived for 200 us, about nine packet intervals
  localparam longint PEAK_CUT_QUIET_PS = 200_000_000;

  task automatic peak_collect(input string where, input bit cut);
    longint last  = $time;
    int     seen  = 0;
    longint quiet = cut ? PEAK_CUT_QUIET_PS : QUIET_PS;

    peak_readout   = peak_next++;
    peak_received  = 0;
    peak_errors    = 0;
    peak_reached   = 0;
    peak_bytes     = 0;
    peak_last_time = 0;
    write_checked(REG_PEAK_CONTROL, 32'h2);
    peak_asked = 1'b1;
    last       = $time;
    while (peak_received < test_case.peak_packets[peak_readout] && $time - last < quiet) begin
      #(1_000_000);
      if (peak_received != seen) begin
        seen = peak_received;
        last = $time;
      end
    end
    check((cut || peak_received == test_case.peak_packets[peak_readout]) && peak_errors == 0,
          $sformatf("%s: readout %0d behind other traffic, %0d of %0d packets, %0d word mismatches",
                    where, peak_readout, peak_received, test_case.peak_packets[peak_readout],
                    peak_errors));
    peak_behind = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Snapshot blocks
  // -------------------------------------------------------------------------
  // Every block is checked on arrival against the conditioned records of
  // expected_snapshot.hex and the header fields that follow from its number
  int  snap_received[int];       // arrivals per block
  int  snap_requested[int];      // single requests per block
  int  snap_arrivals     = 0;
  int  snap_errors       = 0;
  int  snap_repeats      = 0;
  int  snap_out_of_order = 0;
  int  snap_sweep_last   = -1;
  bit  snap_released     = 1'b0;
  int  snap_after_release = 0;
  longint snap_last_time = 0;

  // Pace of the blocks that arrive after the response to a send-all request
  longint snap_sweep_began = 0;
  int     snap_sweep_blocks = 0;
  longint snap_sweep_bytes  = 0;

  // Snapshot the blocks are held to, that of meta.txt unless SNAP_HEADERS
  // names another, whose samples are then not compared
  int          snap_frame      = -1;
  int          snap_generation = 0;
  int          snap_record_len = 0;
  logic [15:0] snap_required   = '0;
  logic [15:0] snap_allowed    = '0;
  bit          snap_samples    = 1'b0;

  function automatic void snapshot_restart();
    snap_received.delete();
    snap_requested.delete();
    snap_arrivals      = 0;
    snap_errors        = 0;
    snap_repeats       = 0;
    snap_out_of_order  = 0;
    snap_sweep_last    = -1;
    snap_released      = 1'b0;
    snap_after_release = 0;
    snap_last_time     = 0;
    snap_sweep_began   = 0;
    snap_sweep_blocks  = 0;
    snap_sweep_bytes   = 0;
  endfunction

  function automatic void snapshot_of_case();
    snap_frame = test_case.snapshot_frame;
    if (snap_frame < 0) return;
    snap_generation = test_case.snapshot_generation;
    snap_record_len = test_case.snapshot_record_len;
    snap_required   = test_case.rule_required[snap_frame];
    snap_allowed    = test_case.rule_allowed[snap_frame];
    snap_samples    = 1'b1;
  endfunction

  // The flags come from the frame's rule, as for the snapshot of meta.txt
  function automatic void snapshot_headers(int frame, int generation, int record_len);
    snap_frame      = frame;
    snap_generation = generation;
    snap_record_len = record_len;
    snap_required   = test_case.rule_required[frame];
    snap_allowed    = test_case.rule_allowed[frame];
    snap_samples    = 1'b0;
  endfunction

  function automatic void snapshot_block(input byte unsigned octets[$], input int at,
                                         input int length);
    int          per_record, blocks, number, record, part, samples, first;
    logic [31:0] frame;
    string       why = "";

    snap_arrivals++;
    snap_last_time = $time;
    if (snap_sweep_began > 0) begin
      snap_sweep_blocks++;
      snap_sweep_bytes += length + FRAME_OVERHEAD_BYTES;
    end
    if (snap_released) snap_after_release++;
    if (snap_frame < 0) begin
      fail("host: snapshot block in a case without a snapshot");
      return;
    end
    per_record = (snap_record_len + BLOCK_SAMPLES - 1) / BLOCK_SAMPLES;
    blocks     = 32 * 32 * per_record;
    number     = get16(octets, at + 18);
    record     = number / per_record;
    part       = number % per_record;
    samples    = snap_record_len - BLOCK_SAMPLES * part;
    if (samples > BLOCK_SAMPLES) samples = BLOCK_SAMPLES;
    frame      = get32(octets, at + 4) + 32'(run_frame_base + run_first_frame);

    // A block whose number or length is wrong is not compared further
    if (number >= blocks || length != 24 + 2 * samples) begin
      if (snap_errors < 8) $display("  snapshot block %0d of %0d bytes", number, length);
      snap_errors++;
      return;
    end
    if (frame != snap_frame)                                   why = $sformatf("frame %0d", frame);
    else if (get16(octets, at + 8) != snap_generation)         why = "generation";
    else if (!snapshot_flags_ok(get16(octets, at + 10)))
      why = $sformatf("flags 0x%04h", get16(octets, at + 10));
    else if (get16(octets, at + 12) != record / 32)            why = "firing";
    else if (get16(octets, at + 14) != record % 32)            why = "channel";
    else if (get16(octets, at + 16) != BLOCK_SAMPLES * part)   why = "first sample";
    else if (get16(octets, at + 20) != blocks)                 why = "block count";
    else if (get16(octets, at + 22) != 0)                      why = "reserved field";
    if (why != "") begin
      if (snap_errors < 8) $display("  snapshot block %0d: wrong %s", number, why);
      snap_errors++;
    end

    first = record * snap_record_len + BLOCK_SAMPLES * part;
    for (int n = 0; n < samples && snap_samples; n++)
      if (get16(octets, at + 24 + 2 * n) != test_case.snapshot[first + n]) begin
        if (snap_errors < 8)
          $display("  snapshot block %0d firing %0d channel %0d sample %0d: 0x%04h, 0x%04h expected",
                   number, record / 32, record % 32, BLOCK_SAMPLES * part + n,
                   get16(octets, at + 24 + 2 * n), test_case.snapshot[first + n]);
        snap_errors++;
      end

    // A block sent more often than requested, beyond its one send-all
    // sweep, is a repeat. The sweep itself runs in block order.
    if (!snap_received.exists(number)) snap_received[number] = 0;
    snap_received[number]++;
    if (snap_received[number] > 1 + (snap_requested.exists(number) ? snap_requested[number] : 0))
      snap_repeats++;
    if (!snap_requested.exists(number) || snap_received[number] > snap_requested[number]) begin
      if (number < snap_sweep_last) snap_out_of_order++;
      snap_sweep_last = number;
    end
  endfunction

  // Waits until count distinct blocks have arrived, each block at most 2 ms
  // (or quiet_ps) after the one before
  task automatic snapshot_collect(input int count, input string where,
                                  input longint quiet_ps = QUIET_PS);
    while (snap_received.num() < count &&
           $time - (snap_last_time > 0 ? snap_last_time : answer_time) < quiet_ps)
      #(1_000_000);
    check(snap_received.num() >= count && snap_errors == 0 && snap_repeats == 0 &&
          snap_out_of_order == 0,
          $sformatf("%s: %0d of %0d blocks, %0d arrivals, %0d mismatches, %0d repeats, %0d out of order",
                    where, snap_received.num(), count, snap_arrivals, snap_errors, snap_repeats,
                    snap_out_of_order));

    // A 1,024-byte block on the line stands for 1,114 bytes
    if (snap_sweep_began > 0) begin
      real took_us  = real'(snap_last_time - snap_sweep_began) / 1.0e6;
      real bound_us = SNAP_READOUT_BOUND_US * snap_sweep_bytes / SNAP_READOUT_LINE_BYTES;
      real block    = SNAP_READOUT_LINE_BYTES / 4096.0;
      check(snap_sweep_blocks > 0 && took_us <= bound_us,
            $sformatf("%s: readout pace, %0d blocks in %0.1f us after the send-all request, %0.2f us per 1,024-byte block, bound %0.2f us",
                      where, snap_sweep_blocks, took_us,
                      (snap_sweep_bytes > 0) ? took_us * block / snap_sweep_bytes : 0.0,
                      SNAP_READOUT_BOUND_US / 4096.0));
    end
  endtask

  // A block being sent when the release is taken is completed, and at most
  // the one that already waits in the transmit queue follows it
  task automatic snapshot_release(input string where);
    logic [31:0] value;
    logic [15:0] status;
    int          settled;

    write_checked(REG_SNAP_CONTROL, 32'h2);
    snap_released      = 1'b1;
    snap_after_release = 0;
    #(100_000_000);
    settled = snap_arrivals;
    #(200_000_000);
    read_register(REG_SNAP_CONTROL, value, status);
    check(status == STATUS_OK && value[1:0] == 2'd0 && !value[4] && snap_arrivals == settled &&
          snap_after_release <= 2,
          $sformatf("%s: SNAP_CONTROL 0x%08h, %0d blocks after the release, %0d in the last 200 us",
                    where, value, snap_after_release, snap_arrivals - settled));
  endtask

  // -------------------------------------------------------------------------
  // Readout packets against image packets
  // -------------------------------------------------------------------------
  longint frame_last_trigger [int];     // trigger of firing 31, by frame
  longint frame_first_image  [int];     // first image packet, by frame
  longint readout_arrivals[$];          // peak-hold and snapshot packets
  int     readout_line_bytes = 0;       // longest of them on the line
  longint peak_first_arrival = 0;       // first packet of the latest readout

  localparam longint BYTE_PS = 8_000;

  always @(posedge pulse_trig[31]) frame_last_trigger[frame_now] = $time;

  function automatic void note_arrival(logic [7:0] kind, int frame, int frame_bytes);
    if (kind == 8'd1 && !frame_first_image.exists(frame)) frame_first_image[frame] = $time;
    if (kind != 8'd3 && kind != 8'd4) return;
    readout_arrivals.push_back($time);
    if (frame_bytes + LINE_OVERHEAD > readout_line_bytes)
      readout_line_bytes = frame_bytes + LINE_OVERHEAD;
    if (kind == 8'd3 && peak_received == 0) peak_first_arrival = $time;
  endfunction

  // The snapshot frame's rule holds the flags that its blocks must carry
  function automatic bit snapshot_flags_ok(logic [15:0] flags);
    return (flags & snap_required) == snap_required && (flags & ~snap_allowed) == 0;
  endfunction

  // A readout asked for while frame F is folded. Once F's image packets
  // lead the readout, the envelope had started F, so its fold comes first.
  task automatic fold_readout(input string where, input int frame);
    peak_read(where);
    check(frame_first_image.exists(frame) && peak_first_arrival > frame_first_image[frame],
          $sformatf("%s: first peak-hold packet %0d ns after the first image packet of frame %0d",
                    where, frame_first_image.exists(frame)
                    ? (peak_first_arrival - frame_first_image[frame]) / 1000 : -1, frame));
  endtask

  // Frame F's first image packet may follow readout packets by the line time
  // of one of them at most, against frame R, which no readout delays. Both
  // are timed from the frame's last trigger.
  task automatic readout_ahead(input string where, input int frame, input int reference);
    longint deadline = $time + QUIET_PS;
    longint delay, reference_delay, bound;
    int     ahead = 0;

    while ($time < deadline && !(frame_first_image.exists(frame) &&
                                 frame_first_image.exists(reference)))
      #(1_000_000);
    if (!frame_first_image.exists(frame) || !frame_first_image.exists(reference) ||
        !frame_last_trigger.exists(frame) || !frame_last_trigger.exists(reference)) begin
      fail($sformatf("%s: no image packet of frame %0d or %0d", where, frame, reference));
      return;
    end

    foreach (frame_first_image[f])
      if (frame_last_trigger.exists(f))
        $display("[%0t] host: frame %0d first image packet %0d ns after its last trigger", $time, f,
                 (frame_first_image[f] - frame_last_trigger[f]) / 1000);
    delay           = frame_first_image[frame] - frame_last_trigger[frame];
    reference_delay = frame_first_image[reference] - frame_last_trigger[reference];
    bound           = reference_delay + readout_line_bytes * BYTE_PS;
    foreach (readout_arrivals[i])
      if (readout_arrivals[i] > frame_last_trigger[frame] &&
          readout_arrivals[i] < frame_first_image[frame])
        ahead++;
    check(ahead > 0 && delay <= bound,
          $sformatf("%s: frame %0d image %0d ns after its last trigger behind %0d readout packets, frame %0d %0d ns, bound %0d ns",
                    where, frame, delay / 1000, ahead, reference, reference_delay / 1000,
                    bound / 1000));
  endtask

  // -------------------------------------------------------------------------
  // Reload
  // -------------------------------------------------------------------------
  // PROGRAMN must fall once per REBOOT write, after the last byte of its
  // response has reached the PHY and with the flash idle, for 1 us
  localparam longint RELOAD_WIDTH_PS = 1_000_000;
  localparam longint ETH_PERIOD_PS   = 8_000;

  int     reboot_mark     = 0;
  longint reboot_answered = 0;

  task automatic reboot(input string where);
    logic [31:0] words[$];
    logic [15:0] status, reached;
    words.push_back(REBOOT_KEY);
    reboot_mark = reload_fall.size();
    transact(1'b1, REG_REBOOT, words, 1, status, reached);
    reboot_answered = answer_time;
    reloads_expected++;
    check(status == STATUS_OK, $sformatf("%s: REBOOT answered with status %0d", where, status));
  endtask

  task automatic reload_within(input longint limit_us, input string where);
    longint deadline = reboot_answered + limit_us * 1_000_000;
    longint fall, width;
    bit     busy;

    while ((reload_fall.size() <= reboot_mark || reload_width.size() <= reboot_mark) &&
           $time < deadline + RELOAD_WIDTH_PS)
      #(100_000);
    if (reload_fall.size() <= reboot_mark) begin
      fail($sformatf("%s: no reconfig_n pulse within %0d us of the response", where, limit_us));
      return;
    end
    fall  = reload_fall[reboot_mark];
    width = (reload_width.size() > reboot_mark) ? reload_width[reboot_mark] : -1;
    busy  = reload_flash_busy[reboot_mark];
    check(reload_fall.size() == reboot_mark + 1 && fall > reboot_answered &&
          fall <= deadline && !busy && width >= RELOAD_WIDTH_PS - ETH_PERIOD_PS &&
          width <= RELOAD_WIDTH_PS + ETH_PERIOD_PS,
          $sformatf("%s: reconfig_n low %0d ps after the response for %0d ps, flash %s, %0d pulses",
                    where, fall - reboot_answered, width, busy ? "busy" : "idle",
                    reload_fall.size() - reboot_mark));
  endtask

  // -------------------------------------------------------------------------
  // Run control, interlock, ADC SPI and status LEDs
  // -------------------------------------------------------------------------
  localparam longint REF_PS = 25_000;

  int          run_frame_base    = 0;     // case frame of a later run's frame 0
  logic [31:0] trigger_seen      = '0;
  int          trigger_count     = 0;
  int          trigger_mark      = 0;
  longint      trigger_rise_ps   = -1;
  int          trigger_firing    = -1;
  int          interlock_rises   = 0;     // triggers rising while interlock_n is low
  longint      interlock_release = -1;    // when every trigger was low after the fall

  always @(pulse_trig) begin
    logic [31:0] rising;
    rising       = pulse_trig & ~trigger_seen;
    trigger_seen = pulse_trig;
    for (int k = 0; k < 32; k++)
      if (rising[k]) begin
        trigger_count++;
        trigger_rise_ps = $time;
        trigger_firing  = k;
        if (interlock_low) interlock_rises++;
      end
    if (interlock_low && pulse_trig == 0 && interlock_release < 0) interlock_release = $time;
  end

  // Reads a register until its masked value is the one given
  task automatic wait_read(input logic [15:0] address, input logic [31:0] expected,
                           input logic [31:0] mask, input longint limit_us, input string where);
    longint      began = $time;
    logic [31:0] value;
    logic [15:0] status;
    do begin
      read_register(address, value, status);
      if (status == STATUS_OK && (value & mask) == expected) break;
      #(POLL_PS / 5);
    end while ($time - began < limit_us * 1_000_000);
    check(status == STATUS_OK && (value & mask) == expected,
          $sformatf("%s 0x%04h: 0x%08h after %0d us, 0x%08h expected under mask 0x%08h", where,
                    address, value, ($time - began) / 1_000_000, expected, mask));
  endtask

  // STATUS bit 0 must stay set until the last packet of the run has left,
  // so the response that first shows it clear arrives after every image and
  // gate packet of the frames before the given one. A lossy frame need not
  // arrive whole, but none of its packets may follow that response.
  task automatic wait_stopped(input int frames, input longint limit_us, input string where);
    longint      began = $time;
    logic [31:0] value;
    logic [15:0] status;
    int          missing = 0;
    do begin
      read_register(REG_STATUS, value, status);
      if (status == STATUS_OK && !value[0]) break;
    end while ($time - began < limit_us * 1_000_000);
    if (status != STATUS_OK || value[0]) begin
      fail($sformatf("%s: STATUS 0x%08h, bit 0 still set after %0d us", where, value, limit_us));
      return;
    end
    run_ended = 1'b1;

    for (int f = 0; f < frames; f++)
      if (rule_of(f) == "snapshot" || rule_of(f) == "lost") continue;
      else if (test_case.rule_lossy[f]) begin
        if (stream_last_ps.exists(f) && stream_last_ps[f] > answer_time) missing++;
      end else if (!stream_last_ps.exists(f) || stream_last_ps[f] > answer_time ||
                   stream_image_packets[f] < test_case.columns / 4 ||
                   (test_case.has_gates && stream_gate_packets[f] < gate_packets_per_frame()))
        missing++;
    check(missing == 0,
          $sformatf("%s: STATUS bit 0 clear after %0d us, %0d of frames 0 to %0d not yet sent in full",
                    where, (answer_time - began) / 1_000_000, missing, frames - 1));
  endtask

  // Holds interlock_n low for the given ref cycles, starting while a trigger
  // is high. That trigger must fall within three ref cycles, none may rise
  // while the pin is low, and the first one after it must keep the firing
  // schedule of the given period.
  task automatic interlock(input longint cycles, input longint period, input string where);
    logic [31:0] high      = trigger_seen;
    longint      fall      = $time;
    longint      last_rise = trigger_rise_ps;
    int          last      = trigger_firing;
    int          rises     = interlock_rises;
    int          count;
    longint      gap;
    longint      slots;

    interlock_release = (high == 0) ? fall : -1;
    interlock_low     = 1'b1;
    #(cycles * REF_PS);
    interlock_low = 1'b0;
    count = trigger_count;
    while (trigger_count == count && $time - fall < (cycles + 2 * period) * REF_PS) #(REF_PS);

    check(high != 0 && interlock_release >= 0 && interlock_release - fall <= 3 * REF_PS,
          $sformatf("%s: trigger 0x%08h high as interlock_n fell, released %0d ps later", where,
                    high, (interlock_release < 0) ? -1 : interlock_release - fall));
    check(interlock_rises == rises,
          $sformatf("%s: %0d triggers while interlock_n was low for %0d ref cycles", where,
                    interlock_rises - rises, cycles));
    if (trigger_count == count) begin
      fail($sformatf("%s: no trigger within %0d ref cycles after interlock_n rose", where,
                     2 * period));
      return;
    end
    gap   = trigger_rise_ps - last_rise;
    slots = gap / (period * REF_PS);
    check(gap % (period * REF_PS) == 0 && trigger_firing == (last + slots) % 32,
          $sformatf("%s: firing %0d %0d ps after firing %0d, %0d slots of %0d ref cycles", where,
                    trigger_firing, gap, last, slots, period));
  endtask

  // One SPI write frame to an ADC. ADC_SPI bit 0 must read 1 while the frame
  // is at the pins and 0 once it has ended.
  task automatic adc_spi(input int adc, input logic [14:0] address, input logic [7:0] data,
                         input string where);
    logic [31:0] words[$];
    logic [31:0] value;
    logic [15:0] status, reached;
    int          marks[4];
    int          busy_reads = 0, idle_inside = 0, others = 0;
    bit          idle_after = 1'b0;
    longint      began;

    foreach (marks[n]) marks[n] = spi_frames[n];
    began = $time;
    words.push_back({6'd0, 2'(adc), 1'b0, address, data});
    transact(1'b1, REG_ADC_SPI, words, 1, status, reached);
    check(status == STATUS_OK, $sformatf("%s: write 0x%08h, status %0d", where, words[0], status));

    // A read that shows 0 before the frame starts is not judged
    while ($time - began < 100_000_000) begin
      longint sent = $time;
      bit     ended;
      read_register(REG_ADC_SPI, value, status);
      ended = spi_frames[adc] > marks[adc];
      if (status != STATUS_OK) continue;
      if (value[0]) busy_reads++;
      else if (ended && spi_end_ps[adc] < sent) begin
        idle_after = 1'b1;
        break;
      end else if (spi_start_ps[adc] >= began && spi_start_ps[adc] <= sent &&
                   (!ended || answer_time < spi_end_ps[adc]))
        idle_inside++;
    end

    foreach (marks[n]) if (n != adc) others += spi_frames[n] - marks[n];
    check(spi_frames[adc] - marks[adc] == 1 && others == 0 && spi_last_bits[adc] == 24 &&
          spi_last_word[adc] == {1'b0, address, data},
          $sformatf("%s: %0d frames on adc_csn[%0d], last of %0d bits 0x%06h, 0x%06h expected, %0d on other chip selects",
                    where, spi_frames[adc] - marks[adc], adc, spi_last_bits[adc],
                    spi_last_word[adc], {1'b0, address, data}, others));
    check(busy_reads > 0 && idle_inside == 0 && idle_after,
          $sformatf("%s: ADC_SPI bit 0 read 1 %0d times, 0 during the frame %0d times, %s after it",
                    where, busy_reads, idle_inside, idle_after ? "0" : "not 0"));
  endtask

  // -------------------------------------------------------------------------
  // Script
  // -------------------------------------------------------------------------
  // Addresses and data are hexadecimal, every other number decimal
  function automatic bit numbers(const ref string words[$], input int count,
                                 output longint values[4], input bit hex = 1'b0);
    values = '{0, 0, 0, 0};
    if (words.size() < count + 1) return 1'b0;
    for (int i = 0; i < count && i < 4; i++) begin
      string word = words[i + 1];
      if (hex && !(word.len() > 2 && (word.substr(0, 1) == "0x" || word.substr(0, 1) == "0X")))
        word = {"0x", word};
      if (!parse_number(word, values[i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic commit(input longint frame, input int expected_code, input string line);
    logic [15:0] status;
    logic [31:0] value;
    int          code = -1;

    write_register(REG_COMMIT, 32'(frame), status);
    if (status == STATUS_BUSY)
      code = 2;
    else if (status != STATUS_OK)
      code = -2;
    else
      for (int poll = 0; poll < 1000; poll++) begin
        read_register(REG_COMMIT_STATUS, value, status);
        if (status != STATUS_OK) break;
        code = value[3:0];
        if (code != COMMIT_PENDING) break;
        #(POLL_PS / 2);
      end
    check(code == expected_code,
          $sformatf("%s: commit code %0d, register status %0d", line, code, status));
  endtask

  // TX_DROPPED must equal the packets lost from lossy frames, or not exceed
  // them after an eth reset, which clears the counter
  task automatic finish_run(input longint frames, input string line, input bit after_reset);
    logic [31:0] value;
    logic [15:0] status;

    // Frames still missing once triggers and packets have both been quiet
    // for 2 ms will not come
    while (frames_done < frames || (test_case.has_gates && gates_done < frames)) begin
      #(POLL_PS / 10);
      if ($time - last_trigger > QUIET_PS && $time - last_packet > QUIET_PS) break;
    end
    if (current_frame >= 0) finish_frame(1'b0);
    if (gate_frame >= 0) finish_gates(1'b0);
    skip_frames(int'(frames));
    if (test_case.has_gates) skip_gate_frames(int'(frames));
    read_register(REG_TX_DROPPED, value, status);
    check(status == STATUS_OK && (after_reset ? value <= lost_packets : value == lost_packets),
          $sformatf("%s: TX_DROPPED reads %0d, %0d packets lost", line, value, lost_packets));
    if (trigger_period_ps > 0)
      check(trigger_gaps == 0 && trigger_intervals > 0,
            $sformatf("%s: %0d trigger intervals, %0d not of %0d ps", line, trigger_intervals,
                      trigger_gaps, trigger_period_ps));
    check(register_failures == 0,
          $sformatf("register protocol, %0d requests, %0d retries, %0d failures",
                    requests, retries, register_failures));
    if (!test_case.has_gates && gate_packets > 0)
      $display("host: %0d gate packets not compared, the case has no expected gates", gate_packets);
    if (unknown_packets > 0)
      $display("host: %0d packets of other types not compared", unknown_packets);
    if (icmp_frames + arp_frames + flood_responses > 0)
      $display("host: %0d echo replies, %0d ARP replies and %0d repeated responses received",
               icmp_frames, arp_frames, flood_responses);
  endtask

  // Repeats the last request, which the device answers from its stored
  // response, alone or with echo and ARP requests, all of which go out
  // ahead of image packets
  task automatic flood(longint duration_ps, bit mixed);
    byte unsigned request[$] = last_request;
    longint       stop       = $time + duration_ps;
    int           sent       = 0;

    flooding = 1'b1;
    while ($time < stop) begin
      if (to_device.size() < 2) begin
        case (mixed ? sent % 3 : 0)
          0: send_udp(HOST_PORT, REGISTER_PORT, request);
          1: send_icmp_echo(1400);
          default: send_arp_request();
        endcase
        sent++;
      end
      #(100_000);
    end
    wait (to_device.size() == 0);
    #(50_000_000);
    flooding = 1'b0;
    $display("[%0t] host: flood of %0d requests ended", $time, sent);
  endtask

  // The register response after next and the next ARP reply are asked for
  // at the end of each register response, so that one of them is ready
  // whenever the frame ahead of it ends. The link then has no slot for image
  // packets, which the device must drop and count. The request offset lies
  // in the middle of the window in which it is taken (370 to 420 byte times
  // in tests/unit/eth), and without a request in flight one is sent at once.
  localparam longint PACED_ARP_PS     = 100 * 8_000;
  localparam longint PACED_REQUEST_PS = 395 * 8_000;
  localparam longint PACED_FLIGHT_PS  = 400 * 8_000;

  task automatic paced_flood(longint duration_ps);
    byte unsigned request[$]  = last_request;
    longint       stop        = $time + duration_ps;
    longint       arp_due     = $time;
    longint       request_due = $time;
    longint       request_at  = -1;
    int           seen        = flood_responses;
    int           sent        = 0;
    logic [31:0]  dropped;
    logic [15:0]  status;

    flooding = 1'b1;
    while ($time < stop) begin
      if (arp_due >= 0 && $time >= arp_due) begin
        send_arp_request();
        arp_due = -1;
      end
      if (request_due >= 0 && $time >= request_due) begin
        send_udp(HOST_PORT, REGISTER_PORT, request);
        request_due = -1;
        request_at  = $time;
        sent++;
      end
      if (flood_responses != seen) begin
        seen    = flood_responses;
        arp_due = $time + PACED_ARP_PS;
        if (request_at < 0 || $time - request_at >= PACED_FLIGHT_PS) begin
          send_udp(HOST_PORT, REGISTER_PORT, request);
          request_at = $time;
          sent++;
        end
        request_due = $time + PACED_REQUEST_PS;
      end
      #(8_000);
    end
    wait (to_device.size() == 0);
    #(50_000_000);
    flooding = 1'b0;
    $display("[%0t] host: paced flood of %0d requests ended", $time, sent);
    read_register(REG_TX_DROPPED, dropped, status);
    check(status == STATUS_OK && dropped != 0,
          $sformatf("paced flood made the device drop %0d image packets", dropped));
  endtask

  // One repeated register request, one ARP request and one echo request
  // (32 data bytes unless given) are kept in flight, each sent again as soon
  // as its reply has arrived, so the link carries replies that go out ahead
  // of image packets
  localparam int BUSY_ECHO_BYTES = 32;

  task automatic busy_flood(longint duration_ps, int echo_bytes);
    byte unsigned request[$] = last_request;
    longint       stop       = $time + duration_ps;
    int           responses  = flood_responses;
    int           arps       = arp_frames;
    int           echoes     = icmp_frames;
    int           sent       = 3;

    flooding = 1'b1;
    send_udp(HOST_PORT, REGISTER_PORT, request);
    send_arp_request();
    send_icmp_echo(echo_bytes);
    while ($time < stop) begin
      if (flood_responses != responses) begin
        responses = flood_responses;
        send_udp(HOST_PORT, REGISTER_PORT, request);
        sent++;
      end
      if (arp_frames != arps) begin
        arps = arp_frames;
        send_arp_request();
        sent++;
      end
      if (icmp_frames != echoes) begin
        echoes = icmp_frames;
        send_icmp_echo(echo_bytes);
        sent++;
      end
      #(8_000);
    end
    wait (to_device.size() == 0);
    #(50_000_000);
    flooding = 1'b0;
    $display("[%0t] host: busy flood of %0d requests ended", $time, sent);
  endtask

  // Reads 64 words, so that the stored response is a long one
  task automatic long_read(input logic [15:0] address);
    logic [31:0] words[$];
    logic [15:0] status, reached;
    transact(1'b0, address, words, 64, status, reached);
    check(status == STATUS_OK && words.size() == 64,
          $sformatf("read of 64 words at 0x%04h, status %0d", address, status));
  endtask

  // Waits until the first frames of the case have arrived whole, image and
  // gate packets, or until 2 ms have passed without a packet
  task automatic wait_sent(input int frames, input string where);
    longint began = $time;
    while ((frames_done < frames || (test_case.has_gates && gates_done < frames)) &&
           $time - (last_packet > began ? last_packet : began) < QUIET_PS)
      #(POLL_PS / 10);
    check(frames_done >= frames && (!test_case.has_gates || gates_done >= frames),
          $sformatf("%s: %0d of %0d frames and %0d gate frames received", where, frames_done,
                    frames, gates_done));
  endtask

  int reset_mark[string];
  int flash_mark = 0;
  int release_mark       [4] = '{0, 0, 0, 0};
  int release_fault_mark [4] = '{0, 0, 0, 0};
  int drain_mark  = 0;
  int flight_mark = 0;
  int lost_mark   = 0;

  // ADC of a domain name adc0 to adc3, or -1
  function automatic int adc_domain(string name);
    if (name.len() != 4 || name.substr(0, 2) != "adc" || name[3] < "0" || name[3] > "3")
      return -1;
    return name[3] - "0";
  endfunction

  // Record window of the case's first settings, in samples after the trigger
  function automatic longint record_start();
    int value;
    void'(test_case.meta_int("start_delay", value, 0));
    return value;
  endfunction

  function automatic longint record_length();
    int value;
    void'(test_case.meta_int("record_len", value, 0));
    return value;
  endfunction

  task automatic run_script(input string path, output bit ended);
    int    fd;
    string line;
    int    line_number = 0;

    ended = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"host: cannot open ", path});
      return;
    end

    while (!ended && $fgets(line, fd) > 0) begin
      string       words[$];
      longint      argument[4];
      logic [31:0] value;
      logic [15:0] status;
      string       where;

      line_number++;
      split_words(line, words);
      if (words.size() == 0) continue;
      where = $sformatf("host.txt:%0d %s", line_number, words[0]);
      $display("[%0t] host: %s", $time, line.substr(0, line.len() - 2));

      case (words[0])
        "W": begin
          if (!numbers(words, 2, argument, 1'b1)) fail({where, ": bad arguments"});
          else begin
            write_checked(16'(argument[0]), 32'(argument[1]));
            if (16'(argument[0]) == REG_SNAP_CONTROL && argument[1][2] && snap_sweep_began == 0) begin
              snap_sweep_began  = answer_time;
              snap_sweep_blocks = 0;
              snap_sweep_bytes  = 0;
            end
          end
        end

        "R": begin
          if (!numbers(words, 3, argument, 1'b1) && !numbers(words, 2, argument, 1'b1))
            fail({where, ": bad arguments"});
          else begin
            automatic longint mask = (words.size() > 3) ? argument[2] : 32'hFFFF_FFFF;
            read_register(16'(argument[0]), value, status);
            check(status == STATUS_OK && (value & mask) == (argument[1] & mask),
                  $sformatf("%s 0x%04h: 0x%08h, 0x%08h expected", where, argument[0], value,
                            argument[1]));
          end
        end

        "C": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else commit(argument[0], COMMIT_OK, where);
        end

        "CX": begin
          if (!numbers(words, 2, argument)) fail({where, ": bad arguments"});
          else commit(argument[0], int'(argument[1]), where);
        end

        "RUN": begin
          read_register(REG_CONTROL, value, status);
          if (status != STATUS_OK) fail({where, ": CONTROL not readable"});
          else write_checked(REG_CONTROL, value | 32'd1);
        end

        "RUN_AGAIN": begin
          run_first_frame = frame_now + 1;
          read_register(REG_CONTROL, value, status);
          if (status != STATUS_OK) fail({where, ": CONTROL not readable"});
          else write_checked(REG_CONTROL, value | 32'd1);
        end

        "WAIT_SENT": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else wait_sent(int'(argument[0]), where);
        end

        "WAIT_ADC_READY": begin
          do begin
            read_register(REG_STATUS, value, status);
            if (status == STATUS_OK && value[7:4] == ~adc_clock_off) break;
            #(POLL_PS);
          end while (1);
          pass({where, ": all ADCs ready"});
        end

        "WAIT_FRAME": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else
            do begin
              read_register(REG_FRAME, value, status);
              if (status == STATUS_OK && value >= argument[0]) break;
              #(POLL_PS);
            end while (1);
        end

        "WAIT_FIRING": begin
          if (!numbers(words, 2, argument)) fail({where, ": bad arguments"});
          else
            wait (frame_now > argument[0] ||
                  (frame_now == argument[0] && firing_now >= argument[1]));
        end

        "FAULT": begin
          if (words.size() < 6 || !parse_number(words[2], argument[0]) ||
              !parse_number(words[3], argument[1]) || !parse_number(words[4], argument[2]) ||
              !parse_number(words[5], argument[3]))
            fail({where, ": bad arguments"});
          else begin
            automatic longint length = 0;
            if (words.size() > 6) void'(parse_number(words[6], length));
            if (!add_adc_fault(int'(argument[0]), words[1], int'(argument[1]), int'(argument[2]),
                               argument[3], length))
              fail({where, ": bad fault"});
          end
        end

        "DROP_RESPONSE": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else drop_responses += int'(argument[0]);
        end

        "END": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else begin
            finish_run(argument[0], where, words.size() > 2 && words[2] == "after_eth_reset");
            ended = 1'b1;
          end
        end

        "WAIT_US": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else #(argument[0] * 1_000_000);
        end

        "RESETS": begin
          if (words.size() != 3 || !reset_count.exists(words[1]) ||
              (words[2] != "*" && !parse_number(words[2], argument[0])))
            fail({where, ": bad arguments"});
          else begin
            automatic int seen = reset_count[words[1]] -
                                 (reset_mark.exists(words[1]) ? reset_mark[words[1]] : 0);
            if (words[2] != "*")
              check(seen == argument[0], $sformatf("%s: %0d resets of %s, %0d expected",
                                                   where, seen, words[1], argument[0]));
            reset_mark[words[1]] = reset_count[words[1]];
          end
        end

        "TRIGGER_PERIOD": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else trigger_period_ps = argument[0] * 25_000;
        end

        "FLOOD": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else begin
            long_read(REG_OFFSET);
            if (words.size() > 2 && words[2] == "paced") paced_flood(argument[0] * 1_000_000);
            else if (words.size() > 2 && words[2] == "busy") begin
              automatic longint echo_bytes = BUSY_ECHO_BYTES;
              automatic bit     good       = 1'b1;
              if (words.size() > 3)
                good = parse_number(words[3], echo_bytes) && echo_bytes >= 0 &&
                       echo_bytes <= 1472;
              if (!good) fail({where, ": bad echo length"});
              else busy_flood(argument[0] * 1_000_000, int'(echo_bytes));
            end
            else flood(argument[0] * 1_000_000, words.size() > 2 && words[2] == "mixed");
          end
        end

        "CUT_RX": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else begin
            rx_cut_ps    = argument[0] * 1_000_000;
            rx_cut_armed = 1'b1;
          end
        end

        "STOP_REF": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else begin
            ref_stop_ps = argument[0] * 1_000_000;
            wait (ref_stop_ps == 0);
          end
        end

        "LOSS_WITHIN": begin
          if (!numbers(words, 2, argument) || argument[0] < 0 || argument[0] > 3)
            fail({where, ": bad arguments"});
          else begin
            automatic int     n     = int'(argument[0]);
            automatic longint delay = adc_lost_time[n] - adc_stop_time[n];
            check(adc_stop_time[n] >= 0 && adc_lost_time[n] >= adc_stop_time[n] &&
                  delay <= argument[1] * 1_000_000,
                  $sformatf("%s: adc%0d clock stopped at %0d ps, loss reported %0d ps later",
                            where, n, adc_stop_time[n], delay));
          end
        end

        "PEAK_READ": begin
          if (words.size() == 1) peak_read(where);
          else if (words.size() == 3 && words[1] == "fold" && parse_number(words[2], argument[0]))
            fold_readout(where, int'(argument[0]));
          else fail({where, ": bad arguments"});
        end

        "PEAK_SEND": begin
          if (words.size() == 1) peak_send(where);
          else if (words.size() == 2 && words[1] == "cut") peak_send(where, 1'b1);
          else fail({where, ": bad arguments"});
        end

        "PEAK_WAIT": wait (!peak_behind);

        "SNAP_HELD": begin
          automatic longint deadline = $time + 40_000_000_000;
          if (words.size() == 2 && numbers(words, 1, argument)) deadline = $time + argument[0] * 1_000_000;
          do begin
            read_register(REG_SNAP_CONTROL, value, status);
            if (status == STATUS_OK && value[1:0] == 2'd3) break;
            #(POLL_PS);
          end while ($time < deadline);
          check(status == STATUS_OK && value[1:0] == 2'd3 &&
                value[31:16] == test_case.snapshot_blocks,
                $sformatf("%s: SNAP_CONTROL 0x%08h, held with %0d blocks expected", where, value,
                          test_case.snapshot_blocks));
        end

        "SNAP_BLOCK": begin
          if (!numbers(words, 1, argument) || (words.size() > 2 && !numbers(words, 2, argument)))
            fail({where, ": bad arguments"});
          else begin
            automatic int number = int'(argument[0]);
            if (!snap_requested.exists(number)) snap_requested[number] = 0;
            snap_requested[number]++;
            if (words.size() == 2) write_checked(REG_SNAP_CONTROL, {16'(number), 16'h0008});
            else begin
              automatic logic [31:0] data[$];
              automatic logic [15:0] reached;
              data.push_back({16'(number), 16'h0008});
              transact(1'b1, REG_SNAP_CONTROL, data, 1, status, reached);
              check(status == 16'(argument[1]),
                    $sformatf("%s %0d: status %0d, %0d expected", where, number, status,
                              argument[1]));
            end
          end
        end

        "SNAP_COLLECT": begin
          automatic longint quiet_us = QUIET_PS / 1_000_000;
          automatic bit     good     = words.size() == 2 || words.size() == 3;
          // A call that && skips still has its output written in this simulator, so no && here
          if (words.size() == 3) good = parse_number(words[2], quiet_us) && quiet_us > 0;
          if (!good) fail({where, ": bad arguments"});
          else if (words[1] == "all")
            snapshot_collect(test_case.snapshot_blocks, where, quiet_us * 1_000_000);
          else if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else snapshot_collect(int'(argument[0]), where, quiet_us * 1_000_000);
        end

        "SNAP_RELEASE": snapshot_release(where);

        "SNAP_HEADERS": begin
          if (!numbers(words, 3, argument) || argument[0] >= test_case.frames ||
              test_case.rule_kind[argument[0]] != "snapshot")
            fail({where, ": bad arguments"});
          else begin
            snapshot_restart();
            snapshot_headers(int'(argument[0]), int'(argument[1]), int'(argument[2]));
          end
        end

        "SNAP_COMPARE": begin
          snapshot_restart();
          snapshot_of_case();
        end

        "WX": begin
          if (!numbers(words, 3, argument, 1'b1)) fail({where, ": bad arguments"});
          else begin
            automatic logic [31:0] data[$];
            automatic logic [15:0] reached;
            data.push_back(32'(argument[1]));
            transact(1'b1, 16'(argument[0]), data, 1, status, reached);
            check(status == 16'(argument[2]),
                  $sformatf("%s 0x%04h: status %0d, %0d expected", where, argument[0], status,
                            argument[2]));
          end
        end

        "FLASH_WAIT": begin
          automatic longint deadline = $time + 20_000_000_000;
          do begin
            read_register(REG_FLASH_STATUS, value, status);
            if (status == STATUS_OK && !value[0]) break;
            #(POLL_PS);
          end while ($time < deadline);
          check(status == STATUS_OK && !value[0],
                $sformatf("%s: FLASH_STATUS 0x%08h", where, value));
        end

        "FLASH_FRAMES": begin
          if (words.size() != 2 || (words[1] != "*" && !parse_number(words[1], argument[0])))
            fail({where, ": bad arguments"});
          else begin
            if (words[1] != "*")
              check(flash_frames - flash_mark == argument[0],
                    $sformatf("%s: %0d flash frames, %0d expected", where,
                              flash_frames - flash_mark, argument[0]));
            flash_mark = flash_frames;
          end
        end

        "REBOOT": reboot(where);

        "RELOAD_WITHIN": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else reload_within(argument[0], where);
        end

        "RELEASES": begin
          if (words.size() == 1)
            check(release_checks > 0 && release_failures == 0,
                  $sformatf("%s: %0d reset releases of FIFO and handshake ports, %0d not ready",
                            where, release_checks, release_failures));
          else if ((words.size() == 2 || (words.size() == 3 && words[2] == "*")) &&
                   adc_domain(words[1]) >= 0) begin
            automatic int n      = adc_domain(words[1]);
            automatic int seen   = adc_release_checks[n] - release_mark[n];
            automatic int faults = adc_release_failures[n] - release_fault_mark[n];
            if (words.size() == 2)
              check(seen > 0 && faults == 0,
                    $sformatf("%s: %0d releases of the ports of ADC %0d since the last mark, %0d not ready",
                              where, seen, n, faults));
            release_mark[n]       = adc_release_checks[n];
            release_fault_mark[n] = adc_release_failures[n];
          end else
            fail({where, ": bad arguments"});
        end

        "RESET_IN_RECORD": begin
          if (words.size() != 2 || adc_domain(words[1]) < 0) fail({where, ": bad arguments"});
          else begin
            automatic int     n     = adc_domain(words[1]);
            automatic longint first = record_start() * 25_000;
            automatic longint last  = first + record_length() * 25_000;
            check(adc_reset_offset[n] >= first && adc_reset_offset[n] < last,
                  $sformatf("%s: adc%0d reset %0d ns after the trigger, records from %0d to %0d ns",
                            where, n, adc_reset_offset[n] / 1000, first / 1000, last / 1000));
          end
        end

        "PEAK_DRAIN": begin
          automatic int drains = peak_drains - drain_mark;
          automatic int flight = peak_in_flight - flight_mark;
          automatic int lost   = peak_lost - lost_mark;
          check(drains > 0 && flight > 0 && lost == 0,
                $sformatf("%s: %0d bank drains, %0d peak-hold read-modify-writes in flight at the hold, %0d writes lost",
                          where, drains, flight, lost));
          drain_mark  = peak_drains;
          flight_mark = peak_in_flight;
          lost_mark   = peak_lost;
        end

        "READOUT_AHEAD": begin
          if (!numbers(words, 2, argument)) fail({where, ": bad arguments"});
          else readout_ahead(where, int'(argument[0]), int'(argument[1]));
        end

        "WAIT_NS": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else #(argument[0] * 1_000);
        end

        "ADC_CLOCK": begin
          if (!numbers(words, 2, argument) || argument[0] < 0 || argument[0] > 3)
            fail({where, ": bad arguments"});
          else adc_clock_off[argument[0]] = (argument[1] == 0);
        end

        "TRIGGERS": begin
          if (words.size() != 2 || (words[1] != "*" && !parse_number(words[1], argument[0])))
            fail({where, ": bad arguments"});
          else begin
            if (words[1] != "*")
              check(trigger_count - trigger_mark == argument[0],
                    $sformatf("%s: %0d triggers, %0d expected", where,
                              trigger_count - trigger_mark, argument[0]));
            trigger_mark = trigger_count;
          end
        end

        "WAIT_READ": begin
          automatic longint limit_us;
          if (!numbers(words, 3, argument, 1'b1) || words.size() != 5 ||
              !parse_number(words[4], limit_us))
            fail({where, ": bad arguments"});
          else wait_read(16'(argument[0]), 32'(argument[1]), 32'(argument[2]), limit_us, where);
        end

        "WAIT_STOPPED": begin
          if (!numbers(words, 2, argument)) fail({where, ": bad arguments"});
          else wait_stopped(int'(argument[0]), argument[1], where);
        end

        "NEXT_RUN": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else run_frame_base = int'(argument[0]);
        end

        "INTERLOCK": begin
          if (!numbers(words, 2, argument)) fail({where, ": bad arguments"});
          else interlock(argument[0], argument[1], where);
        end

        "ADC_SPI": begin
          if (!numbers(words, 3, argument, 1'b1) || argument[0] > 3) fail({where, ": bad arguments"});
          else adc_spi(int'(argument[0]), 15'(argument[1]), 8'(argument[2]), where);
        end

        "STOP_RXC": begin
          if (!numbers(words, 1, argument)) fail({where, ": bad arguments"});
          else rxc_stop_ps = argument[0] * 1_000_000;
        end

        "LED": begin
          if (!numbers(words, 2, argument, 1'b1)) fail({where, ": bad arguments"});
          else
            check((led_pins & 4'(argument[0])) == 4'(argument[1]),
                  $sformatf("%s: status_led 0x%0h, 0x%0h expected under mask 0x%0h", where,
                            led_pins, argument[1], argument[0]));
        end

        default: fail({where, ": unknown command"});
      endcase
    end
    $fclose(fd);
    if (!ended) fail("host: script has no END");
  endtask

  // -------------------------------------------------------------------------
  // Session
  // -------------------------------------------------------------------------
  task automatic run(input string case_dir, output bit ended);
    logic [31:0] value;
    logic [15:0] status;
    int          absent;

    if (test_case.meta_int("adc_absent", absent, 0)) adc_clock_off = 4'(absent);
    snapshot_of_case();
    device_mac = test_case.device_mac[47:0];
    device_ip  = test_case.device_ip[31:0];
    if (device_mac != DEVICE_MAC || device_ip != DEVICE_IP)
      $display("host: device at %012h, IP %08h, from the user sector record", device_mac, device_ip);

    // The device may still be starting, so silence counts as a miss here
    ended = 1'b0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(REG_ID, value, status, 1'b1);
      if (status != NO_RESPONSE) break;
    end
    check(status == STATUS_OK && value == 32'h5746_4431,
          $sformatf("device ID 0x%08h, status %0d", value, status));
    if (status == NO_RESPONSE) return;

    // Image stream to this host
    write_checked(REG_DEST_MAC_HI, {16'd0, HOST_MAC[47:32]});
    write_checked(REG_DEST_MAC_LO, HOST_MAC[31:0]);
    write_checked(REG_DEST_IP, HOST_IP);
    write_checked(REG_DEST_PORT, {16'd0, HOST_PORT});

    run_script({case_dir, "/host.txt"}, ended);
  endtask

endmodule
