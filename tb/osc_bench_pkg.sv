// Testbench frames and scoreboard

package osc_bench_pkg;

  import hdlc_model_pkg::*;

  localparam byte unsigned TAG_MARK = 8'h5A;

  // Good frames that reached the switch, by degree and channel. The rate runs bind a probe to the
  // receive cell port of every partition that counts them; the sign-off builds have no probe.
  bit     switch_probe_on = 0;
  longint frames_at_switch[4][8];

  // frame on the host input stream
  class host_item;
    byte unsigned data[$];
    int           tdest;
    int           tag;
    int           idle_before = 0;
    int           pause_at = -1;
    int           pause_cycles = 0;
  endclass

  // frame that the scoreboard waits for
  class expect_item;
    int           tag;
    int           src_port;
    int           src_channel;
    int           dst_port;
    int           dst_channel;
    byte unsigned data[$];
    bit           received = 0;
    bit           optional = 0;
    bit           stale = 0;
    longint       sent_cycle;
  endclass

  // data of a tagged frame: the tag in bytes 0 to 3, then all ones or a pattern
  function automatic void fill_frame(ref byte unsigned data[$], input int tag, input int bytes, input bit all_ones);
    data.delete();
    for (int i = 0; i < bytes; i++) begin
      byte unsigned value;
      if (all_ones) value = 8'hFF;
      else value = byte'($urandom);
      data.push_back(value);
    end
    if (!all_ones && bytes >= 4) begin
      data[0] = TAG_MARK;
      data[1] = byte'(tag >> 16);
      data[2] = byte'(tag >> 8);
      data[3] = byte'(tag);
    end
  endfunction

  function automatic int tag_of(byte unsigned data[$]);
    if (data.size() < 4 || data[0] != TAG_MARK) return -1;
    return {8'd0, data[1], data[2], data[3]};
  endfunction

  function automatic bit all_ones(byte unsigned data[$]);
    foreach (data[i]) if (data[i] != 8'hFF) return 0;
    return 1;
  endfunction

  function automatic string flow_name(int port, int channel);
    if (port == 4) return "host";
    return $sformatf("deg%0d.ch%0d", port + 1, channel);
  endfunction

  // end-to-end frame matching by tag, and by count for all-ones frames
  class scoreboard;
    expect_item by_tag[int];
    int         ones_waiting[string];
    int         last_tag[string];
    int         next_tag = 1;
    int         errors = 0;
    int         matched = 0;
    int         matched_ones = 0;
    int         printed = 0;

    function void error(string text);
      errors++;
      if (printed < 40) $display("ERROR scoreboard: %s", text);
      printed++;
    endfunction

    function int new_tag();
      next_tag++;
      return next_tag;
    endfunction

    local function string ones_key(int port, int channel, int bytes, int src_port, int src_channel);
      return $sformatf("%0d.%0d.%0d.%0d.%0d", port, channel, bytes, src_port, src_channel);
    endfunction

    function void expect_frame(int tag, int src_port, int src_channel, int dst_port, int dst_channel,
                               const ref byte unsigned data[$], input longint cycle, input bit optional = 0);
      expect_item item;
      if (tag < 0 || all_ones(data)) begin
        string key;
        if (dst_port == 4) key = ones_key(4, 0, data.size(), src_port, src_port == 4 ? 0 : src_channel);
        else key = ones_key(dst_port, dst_channel, data.size(), -1, -1);
        if (!ones_waiting.exists(key)) ones_waiting[key] = 0;
        ones_waiting[key]++;
        return;
      end
      item = new();
      item.tag = tag;
      item.src_port = src_port;
      item.src_channel = src_channel;
      item.dst_port = dst_port;
      item.dst_channel = dst_channel;
      item.data = data;
      item.optional = optional;
      item.sent_cycle = cycle;
      by_tag[tag] = item;
    endfunction

    // a frame left the block at (port, channel); tid is the host output's source, else -1
    function void receive(int port, int channel, const ref byte unsigned data[$], input int tid, input longint cycle);
      int tag;
      expect_item item;
      string flow;
      if (all_ones(data)) begin
        int src_port;
        int src_channel;
        string key;
        src_port = (tid >= 0) ? tid / 8 : -1;
        src_channel = (tid >= 0) ? tid % 8 : -1;
        if (src_port == 4) src_channel = 0;
        key = ones_key(port, port == 4 ? 0 : channel, data.size(), src_port, src_channel);
        if (ones_waiting.exists(key) && ones_waiting[key] > 0) begin
          ones_waiting[key]--;
          matched_ones++;
        end else begin
          error($sformatf("unexpected all-ones frame of %0d bytes at %s (tid %0d) at cycle %0d",
                          data.size(), flow_name(port, channel), tid, cycle));
        end
        return;
      end
      tag = tag_of(data);
      if (tag < 0 || !by_tag.exists(tag)) begin
        error($sformatf("unknown frame of %0d bytes at %s at cycle %0d (first bytes %02h %02h %02h %02h)",
                        data.size(), flow_name(port, channel), cycle,
                        data.size() > 0 ? data[0] : 0, data.size() > 1 ? data[1] : 0,
                        data.size() > 2 ? data[2] : 0, data.size() > 3 ? data[3] : 0));
        return;
      end
      item = by_tag[tag];
      if (item.stale) begin
        error($sformatf("stale frame %0d from %s, sent at cycle %0d before a reset or test, arrived at %s at cycle %0d", tag,
                        flow_name(item.src_port, item.src_channel), item.sent_cycle, flow_name(port, channel), cycle));
        return;
      end
      if (item.received) begin
        error($sformatf("frame %0d delivered twice, at %s at cycle %0d", tag, flow_name(port, channel), cycle));
        return;
      end
      if (item.dst_port != port || (port != 4 && item.dst_channel != channel)) begin
        error($sformatf("frame %0d from %s for %s arrived at %s", tag, flow_name(item.src_port, item.src_channel),
                        flow_name(item.dst_port, item.dst_channel), flow_name(port, channel)));
      end
      if (item.data != data) begin
        error($sformatf("frame %0d from %s at %s: data differ (%0d bytes, %0d expected)", tag,
                        flow_name(item.src_port, item.src_channel), flow_name(port, channel), data.size(), item.data.size()));
      end
      if (tid >= 0) begin
        if (tid / 8 != item.src_port || (item.src_port != 4 && tid % 8 != item.src_channel)) begin
          error($sformatf("frame %0d from %s left the host output with tid %02o", tag,
                          flow_name(item.src_port, item.src_channel), tid));
        end
      end
      flow = $sformatf("%0d.%0d>%0d.%0d", item.src_port, item.src_channel, port, channel);
      if (last_tag.exists(flow) && last_tag[flow] > tag) begin
        error($sformatf("frame %0d from %s overtook frame %0d at %s", last_tag[flow],
                        flow_name(item.src_port, item.src_channel), tag, flow_name(port, channel)));
      end
      last_tag[flow] = tag;
      item.received = 1;
      matched++;
    endfunction

    // frames still waiting; mandatory ones sent before a cycle are reported
    function int missing(longint cutoff, bit report, ref int optional_missing);
      int count;
      count = 0;
      optional_missing = 0;
      foreach (by_tag[tag]) begin
        expect_item item;
        item = by_tag[tag];
        if (item.received || item.sent_cycle > cutoff) continue;
        if (item.optional) begin
          optional_missing++;
          continue;
        end
        count++;
        if (report && count <= 10) begin
          $display("  missing frame %0d (%0d bytes) from %s to %s, sent at cycle %0d", tag, item.data.size(),
                   flow_name(item.src_port, item.src_channel), flow_name(item.dst_port, item.dst_channel), item.sent_cycle);
        end
      end
      return count;
    endfunction

    // tagged frames for one port still waiting
    function int missing_to(int port, longint cutoff);
      int count;
      count = 0;
      foreach (by_tag[tag]) begin
        if (!by_tag[tag].received && !by_tag[tag].optional && by_tag[tag].sent_cycle <= cutoff &&
            by_tag[tag].dst_port == port) count++;
      end
      return count;
    endfunction

    function int ones_missing();
      int count;
      count = 0;
      foreach (ones_waiting[key]) count += ones_waiting[key];
      return count;
    endfunction

    // all-ones frames still waiting at one destination
    function int ones_missing_to(int port, int channel);
      string prefix;
      int count;
      prefix = $sformatf("%0d.%0d.", port, port == 4 ? 0 : channel);
      count = 0;
      foreach (ones_waiting[key]) begin
        if (key.substr(0, prefix.len() - 1) == prefix) count += ones_waiting[key];
      end
      return count;
    endfunction

    // frames still waiting may be lost, as when their line goes out of frame
    function void make_optional();
      foreach (by_tag[tag]) begin
        if (!by_tag[tag].received) by_tag[tag].optional = 1;
      end
      ones_waiting.delete();
    endfunction

    // frames still waiting when the block is reset under traffic must never arrive
    function void flush_waiting();
      foreach (by_tag[tag]) begin
        if (!by_tag[tag].received) begin
          by_tag[tag].optional = 1;
          by_tag[tag].stale = 1;
        end
      end
      ones_waiting.delete();
    endfunction
  endclass

endpackage
