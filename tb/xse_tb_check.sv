`timescale 1ns / 1ps

module xse_tb_check
  import xse_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [63:0] bs_tdata,
  input  logic [7:0]  bs_tkeep,
  input  logic        bs_tvalid,
  input  logic        bs_tready,
  input  logic        bs_tlast,
  input  logic [63:0] rout_tdata,
  input  logic        rout_tvalid,
  input  logic        rout_tready,
  input  logic        rout_tlast,
  input  logic        rout_tuser
);

  localparam int MAX_RECORDS = 64;

  int errors = 0;

  case_t        active;
  record_t      records[MAX_RECORDS];
  int           record_count = 0;
  int           first = 0;
  int           stop = 0;
  int           forced_from = 0;

  // outcome of each record
  int           bs_next = 0;
  int           rout_next = 0;
  int           alternative[MAX_RECORDS];
  longint       bs_first[MAX_RECORDS];
  longint       bs_last[MAX_RECORDS];
  longint       rout_last[MAX_RECORDS];
  logic [31:0]  rout_crc[MAX_RECORDS];
  bit           rout_seen[MAX_RECORDS];
  int           forced_taken = 0;
  int           forced_differs = 0;

  // abort and quiet windows
  bit           quiet = 0;
  bit           aborting = 0;
  longint       abort_cycle = 0;
  int           cut_packets = 0;

  // bitstream packet in progress
  bit           bs_open = 0;
  longint       bs_start = 0;
  int           bs_bytes = 0;
  logic [31:0]  bs_crc;
  logic [7:0]   head[32];

  // reference packet in progress
  bit           rout_open = 0;
  longint       rout_start = 0;
  int           rout_words = 0;
  logic [31:0]  rout_crc_run;

  word_t        loop[$];

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // expectation file

  task automatic load(input case_t c);
    logic [31:0] image[0:1 + 10 * MAX_RECORDS];
    string path;
    int fd;
    active = c;
    record_count = 0;
    path = {"tests/cases/", c.name, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    foreach (image[i])
      image[i] = '0;
    $readmemh(path, image);
    if (image[0] == 0 || image[0] > MAX_RECORDS) begin
      fail($sformatf("%s holds %0d records", path, image[0]));
      return;
    end
    record_count = image[0];
    for (int r = 0; r < record_count; r++) begin
      records[r].frame = int'(image[1 + 10 * r][31:16]);
      records[r].index = int'(image[1 + 10 * r][15:0]);
      records[r].setting = int'(image[2 + 10 * r][7:0]);
      records[r].diff = image[2 + 10 * r][8];
      records[r].bytes = image[3 + 10 * r];
      records[r].crc = image[4 + 10 * r];
      records[r].ref_crc = image[5 + 10 * r];
      records[r].forced_setting = image[6 + 10 * r];
      records[r].forced_bytes = image[7 + 10 * r];
      records[r].forced_crc = image[8 + 10 * r];
      records[r].forced_ref_crc = image[9 + 10 * r];
      records[r].ref_words = image[10 + 10 * r];
      if (records[r].ref_words != reference_words(c.width))
        fail($sformatf("%s record %0d: %0d reference words, the geometry gives %0d", path, r,
                       records[r].ref_words, reference_words(c.width)));
    end
  endtask

  // Packets from lo up to hi are due next. Records of frames from
  // forced_frame on may take the forced-intra alternative.
  task automatic expect_range(input int lo, input int hi, input int forced_frame);
    if (hi > record_count)
      fail($sformatf("case %s has %0d records, %0d asked", active.name, record_count, hi));
    first = lo;
    stop = hi > record_count ? record_count : hi;
    forced_from = forced_frame;
    bs_next = lo;
    rout_next = lo;
    for (int r = 0; r < MAX_RECORDS; r++) begin
      alternative[r] = 0;
      rout_seen[r] = 0;
      bs_first[r] = 0;
      bs_last[r] = 0;
      rout_last[r] = 0;
    end
    forced_taken = 0;
    forced_differs = 0;
    aborting = 0;
    quiet = 0;
    bs_open = 0;
    rout_open = 0;
    loop.delete();
  endtask

  function automatic bit complete();
    return bs_next >= stop && rout_next >= stop && !bs_open && !rout_open;
  endfunction

  // packets that start after this cycle are errors; open ones may end
  // normally or with the terminator beat
  task automatic start_abort(input longint from_cycle);
    aborting = 1;
    abort_cycle = from_cycle;
  endtask

  // a core reset cuts packets without a terminator
  function automatic void flush();
    bs_open = 0;
    rout_open = 0;
  endfunction

  function automatic bit late_start(longint start);
    return quiet || (aborting && start > abort_cycle);
  endfunction

  // bitstream

  function automatic bit keep_ok(logic [7:0] keep, logic last);
    if (!last)
      return keep == 8'hFF;
    return keep == 8'h01 || keep == 8'h03 || keep == 8'h07 || keep == 8'h0F || keep == 8'h1F
        || keep == 8'h3F || keep == 8'h7F || keep == 8'hFF || (keep == 8'h00 && aborting);
  endfunction

  function automatic void check_reference(int r);
    logic [31:0] expected;
    if (alternative[r] == 0 || !rout_seen[r])
      return;
    expected = alternative[r] == 1 ? records[r].ref_crc : records[r].forced_ref_crc;
    if (rout_crc[r] != expected)
      fail($sformatf("frame %0d precinct %0d: reference crc %08x, expected %08x (%s)",
                     records[r].frame, records[r].index, rout_crc[r], expected,
                     alternative[r] == 1 ? "normal" : "forced intra"));
  endfunction

  function automatic void bs_end(bit terminator);
    record_t rec;
    int r;
    int offset;
    logic [47:0] header;
    int length;
    int setting;
    bit mode;
    int index;
    bit normal;
    bit forced;
    bit eoc;

    if (terminator) begin
      if (!aborting || bs_start > abort_cycle)
        fail("bitstream packet closed with tkeep = 0 outside an abort");
      cut_packets++;
      return;
    end
    r = bs_next;
    if (r >= stop) begin
      fail($sformatf("unexpected bitstream packet of %0d bytes", bs_bytes));
      return;
    end
    rec = records[r];

    offset = head[0] == 8'hFF && head[1] == 8'h10 ? 14 : 0;
    if ((offset != 0) != (rec.index == 0))
      fail($sformatf("frame %0d precinct %0d: SOC %s", rec.frame, rec.index,
                     offset != 0 ? "on a later precinct" : "missing"));
    if (offset != 0) begin
      if ({head[2], head[3]} != 16'hFF12 || {head[4], head[5]} != 16'(active.width)
          || {head[6], head[7]} != 16'(active.height) || {head[8], head[9]} != 16'h0)
        fail($sformatf("frame %0d: picture header %02x%02x %02x%02x %02x%02x %02x%02x",
                       rec.frame, head[2], head[3], head[4], head[5], head[6], head[7],
                       head[8], head[9]));
      if ({head[10], head[11], head[12], head[13]} != 32'hFF20_0000)
        fail($sformatf("frame %0d: slice header %02x%02x%02x%02x", rec.frame, head[10],
                       head[11], head[12], head[13]));
    end

    header = {head[offset], head[offset + 1], head[offset + 2], head[offset + 3],
              head[offset + 4], head[offset + 5]};
    length = int'(header[47:24]);
    setting = int'(header[23:20]);
    mode = header[19];
    index = int'(header[18:9]);
    eoc = rec.index == active.height / 2 - 1;
    if (index != rec.index || header[8:0] != 0)
      fail($sformatf("frame %0d precinct %0d: precinct header %012x", rec.frame, rec.index,
                     header));
    if (offset + 6 + length + (eoc ? 2 : 0) != bs_bytes)
      fail($sformatf("frame %0d precinct %0d: Lprc %0d in a packet of %0d bytes", rec.frame,
                     rec.index, length, bs_bytes));

    normal = setting == rec.setting && mode == rec.diff && bs_bytes == rec.bytes
          && bs_crc == rec.crc;
    forced = setting == rec.forced_setting && mode == 0 && bs_bytes == rec.forced_bytes
          && bs_crc == rec.forced_crc;
    if (normal)
      alternative[r] = 1;
    else if (forced && rec.frame >= forced_from) begin
      alternative[r] = 2;
      forced_taken++;
      if (rec.forced_crc != rec.crc)
        forced_differs++;
    end else
      fail($sformatf("frame %0d precinct %0d: setting %0d mode %0d, %0d bytes, crc %08x; normal %0d/%0d, %0d bytes, crc %08x; forced intra %0d/0, %0d bytes, crc %08x%s",
                     rec.frame, rec.index, setting, mode, bs_bytes, bs_crc, rec.setting,
                     rec.diff, rec.bytes, rec.crc, rec.forced_setting, rec.forced_bytes,
                     rec.forced_crc, rec.frame >= forced_from ? "" : " (not allowed here)"));
    bs_first[r] = bs_start;
    bs_last[r] = cycle;
    bs_next++;
    check_reference(r);
  endfunction

  function automatic void bs_beat();
    if (!bs_open) begin
      if (late_start(cycle))
        fail("bitstream beat while none may start");
      bs_open = 1;
      bs_start = cycle;
      bs_bytes = 0;
      bs_crc = '1;
    end
    if (!keep_ok(bs_tkeep, bs_tlast))
      fail($sformatf("bs_tkeep %02x with bs_tlast %0d", bs_tkeep, bs_tlast));
    for (int k = 0; k < 8; k++)
      if (bs_tkeep[k]) begin
        if (bs_bytes < 32)
          head[bs_bytes] = bs_tdata[8 * k +: 8];
        bs_crc = crc32_byte(bs_crc, bs_tdata[8 * k +: 8]);
        bs_bytes++;
      end
    if (bs_tlast) begin
      bs_open = 0;
      bs_crc = ~bs_crc;
      bs_end(bs_tkeep == 0);
    end
  endfunction

  // reference output

  function automatic void rout_end();
    int r = rout_next;
    if (r >= stop) begin
      fail($sformatf("unexpected reference packet of %0d words", rout_words));
      return;
    end
    if (aborting && rout_start <= abort_cycle && rout_words < records[r].ref_words) begin
      if (rout_tdata != 0)
        fail($sformatf("reference packet cut by the abort closed with data %016x", rout_tdata));
      cut_packets++;
      return;
    end
    if (rout_words != records[r].ref_words) begin
      fail($sformatf("frame %0d precinct %0d: reference packet of %0d words, expected %0d",
                     records[r].frame, records[r].index, rout_words, records[r].ref_words));
      return;
    end
    rout_crc[r] = ~rout_crc_run;
    rout_seen[r] = 1;
    rout_last[r] = cycle;
    rout_next++;
    check_reference(r);
  endfunction

  function automatic void rout_beat();
    word_t w;
    if (!rout_open) begin
      if (late_start(cycle))
        fail("reference beat while none may start");
      rout_open = 1;
      rout_start = cycle;
      rout_words = 0;
      rout_crc_run = '1;
      if (rout_next < stop && rout_tuser != (records[rout_next].index == 0))
        fail($sformatf("frame %0d precinct %0d: rout_tuser %0d on the first word",
                       records[rout_next].frame, records[rout_next].index, rout_tuser));
    end else if (rout_tuser)
      fail("rout_tuser after the first word of a packet");
    rout_crc_run = crc32_word(rout_crc_run, rout_tdata);
    rout_words++;
    w.data = rout_tdata;
    w.last = rout_tlast;
    w.user = rout_tuser;
    loop.push_back(w);
    if (rout_tlast) begin
      rout_open = 0;
      rout_end();
    end
  endfunction

  always @(posedge clk)
    if (rst_n) begin
      if (bs_tvalid && bs_tready)
        bs_beat();
      if (rout_tvalid && rout_tready)
        rout_beat();
    end

endmodule
