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
  input  logic        rout_tuser,
  input  logic        vid_tvalid,
  input  logic        vid_tready,
  input  logic        vid_tlast,
  input  logic        vid_tuser,
  input  logic        rin_tvalid,
  input  logic        rin_tready,
  input  logic        rin_tlast,
  input  logic        rin_tuser
);

  localparam int MAX_RECORDS = 64;
  localparam int RECORD_WORDS = 11;

  // reference outcome of a precinct
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_FRAME = 1;
  localparam int OUTCOME_COMPLETE = 2;
  localparam int OUTCOME_MISSING = 3;
  localparam int OUTCOME_FREE = 4;

  // production start and reference offsets of the interface specification,
  // section Reference streams
  localparam int LINE_START = 4;
  localparam int LINE_SPREAD = 3;
  localparam int END_START = 3;
  localparam int HALF_START = 3;
  localparam int CLEAR_LATE = 100;
  localparam int REF_MISSING = 2;
  localparam int REF_COMPLETE = 10;
  localparam int SIZE_DROP = 3;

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
  int           bs_bytes_of[MAX_RECORDS];
  logic [31:0]  bs_crc_of[MAX_RECORDS];
  longint       rout_last[MAX_RECORDS];
  logic [31:0]  rout_crc[MAX_RECORDS];
  bit           rout_seen[MAX_RECORDS];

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

  // codestream frames: SOC to EOC
  bit           frame_open = 0;
  bit           frame_lost = 0;
  logic [7:0]   tail[2];

  // port events of each record for its reference outcome
  bit           exact = 0;
  bit           first_whole = 0;
  longint       lines_ready[MAX_RECORDS];
  longint       cut_beat[MAX_RECORDS];
  longint       odd_end[MAX_RECORDS];
  longint       ref_end[MAX_RECORDS];
  longint       ref_user[MAX_RECORDS];
  longint       ref_third[MAX_RECORDS];
  longint       frame_begin[MAX_RECORDS];
  longint       user_begin = 0;
  bit           ref_whole[MAX_RECORDS];
  longint       size_drop[MAX_RECORDS];
  longint       earliest[MAX_RECORDS];
  longint       latest[MAX_RECORDS];
  int           outcome[MAX_RECORDS];
  int           video_frame = -1;
  int           video_starts = 0;
  int           video_width = 1920;
  int           restart_frame = -1;
  int           video_line = 0;
  int           video_beat = 0;
  bit           video_done = 0;
  int           ref_frame = -1;
  int           ref_packet = 0;
  int           ref_word = 0;
  int           missing_decided = 0;
  int           missing_free = 0;
  int           free_alike = 0;
  int           free_total = 0;

  // groups that the bench sends for a frame without a line pair, which takes no number
  int           empty_groups = 0;
  bit           empty_open = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // expectation file

  // The cases stand in tests/cases beside the folder that holds this file, so that a
  // patched copy of the sources reads its own cases when run from the project's root.
  function automatic string case_folder();
    string file = `__FILE__;
    return {file.substr(0, file.len() - 19), "tests/cases/"};
  endfunction

  task automatic load(input case_t c);
    logic [31:0] image[0:1 + RECORD_WORDS * MAX_RECORDS];
    string path;
    int fd;
    int base;
    active = c;
    record_count = 0;
    path = {case_folder(), c.name, ".hex"};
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
      base = 1 + RECORD_WORDS * r;
      records[r].frame = int'(image[base][31:16]);
      records[r].last = image[base][15];
      records[r].missing = image[base][14];
      records[r].wrong = image[base][13];
      records[r].index = int'(image[base][9:0]);
      records[r].setting = int'(image[base + 1][7:0]);
      records[r].diff = image[base + 1][8];
      records[r].bytes = image[base + 2];
      records[r].crc = image[base + 3];
      records[r].ref_crc = image[base + 4];
      records[r].forced_setting = image[base + 5];
      records[r].forced_bytes = image[base + 6];
      records[r].forced_crc = image[base + 7];
      records[r].forced_ref_crc = image[base + 8];
      records[r].ref_words = image[base + 9];
      records[r].width = int'(image[base + 10][31:16]);
      records[r].height = int'(image[base + 10][15:0]);
      records[r].cut = image[base][12];
      if (records[r].ref_words != reference_words(records[r].width))
        fail($sformatf("%s record %0d: %0d reference words, the geometry gives %0d", path, r,
                       records[r].ref_words, reference_words(records[r].width)));
    end
  endtask

  function automatic int first_of(int f);
    for (int r = 0; r < record_count; r++)
      if (records[r].frame == f)
        return r;
    return 0;
  endfunction

  // records of frame f, which is what the frame buffer loops back for the
  // frame after it
  function automatic int frame_records(int f);
    int n = 0;
    for (int r = 0; r < record_count; r++)
      if (records[r].frame == f)
        n++;
    return n;
  endfunction

  function automatic int record_of(int f, int index, bit last_only);
    if (f < 0 || first >= stop)
      return -1;
    for (int r = first; r < stop; r++)
      if (records[r].frame == records[first].frame + f && (last_only ? records[r].last
                                                                    : records[r].index == index))
        return r;
    return -1;
  endfunction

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
      bs_bytes_of[r] = 0;
      bs_crc_of[r] = '0;
      rout_last[r] = 0;
      lines_ready[r] = 0;
      ref_end[r] = 0;
      ref_user[r] = 0;
      ref_third[r] = 0;
      frame_begin[r] = 0;
      ref_whole[r] = 0;
      size_drop[r] = 0;
      earliest[r] = 0;
      latest[r] = 0;
      outcome[r] = OUTCOME_NONE;
      cut_beat[r] = 0;
      odd_end[r] = 0;
    end
    video_frame = -1;
    video_done = 0;
    restart_frame = -1;
    ref_frame = -1;
    empty_groups = 0;
    empty_open = 0;
    missing_decided = 0;
    missing_free = 0;
    free_alike = 0;
    free_total = 0;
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
    video_starts = 0;
    frame_lost = frame_open;
    frame_open = 0;
  endtask

  // a core reset cuts packets without a terminator
  function automatic void flush();
    bs_open = 0;
    rout_open = 0;
    frame_open = 0;
    frame_lost = 0;
    video_frame = -1;
    video_done = 0;
    video_starts = 0;
    video_width = 1920;
    ref_frame = -1;
    empty_groups = 0;
    empty_open = 0;
  endfunction

  function automatic bit late_start(longint start);
    return quiet || (aborting && start > abort_cycle);
  endfunction

  // video and reference input events

  // A frame that ends before its second line codes no precinct, so the
  // next frame takes its number. The end of each odd line from line 3 on
  // makes the precinct two lines above it final.
  function automatic void video_beat_in();
    int r;
    int q;
    int beats;
    if (vid_tuser) begin
      if (video_frame >= 0 && !video_done && video_line >= 2) begin
        r = record_of(video_frame, 0, 1);
        if (r >= 0 && records[r].cut)
          cut_beat[r] = cycle;
        else if (r >= 0)
          lines_ready[r] = cycle;
      end
      if (video_frame < 0 || video_line >= 2) begin
        r = record_of(video_frame + 1, 0, 0);
        if (r >= 0)
          for (int q = first; q < r; q++)
            if (records[q].frame == records[r].frame - 1
                && (records[q].width != records[r].width || records[q].height != records[r].height))
              size_drop[q] = cycle;
        video_frame++;
      end
      if (video_frame >= 0 && video_frame < MAX_RECORDS)
        frame_begin[video_frame] = cycle;
      r = record_of(video_frame, 0, 0);
      if (r >= 0)
        video_width = records[r].width;
      video_starts++;
      if (video_starts == 1)
        restart_frame = video_frame;
      else if (restart_frame == video_frame)
        restart_frame = -1;
      video_line = 0;
      video_beat = 0;
      video_done = 0;
    end
    if (video_frame < 0 || video_done)
      return;
    r = record_of(video_frame, 0, 0);
    beats = r >= 0 ? records[r].width * 3 / 4 : 0;
    if (video_beat == 3 && video_line >= 2 && video_line % 2 == 0) begin
      r = record_of(video_frame, video_line / 2 - 1, 0);
      if (r >= 0 && (!records[r].last || records[r].cut))
        lines_ready[r] = cycle;
    end
    video_beat++;
    if (vid_tlast || video_beat == beats) begin
      r = record_of(video_frame, 0, 1);
      if (video_beat == beats && vid_tlast)
        video_line++;
      else
        video_done = 1;
      if (!video_done && video_line >= 4 && video_line % 2 == 0) begin
        q = record_of(video_frame, video_line / 2 - 2, 0);
        if (q >= 0 && !records[q].last)
          odd_end[q] = cycle;
      end
      if (r >= 0 && video_line >= 2 && (video_done || video_line == records[r].height)) begin
        if (records[r].cut)
          cut_beat[r] = cycle;
        else
          lines_ready[r] = cycle;
        video_done = 1;
      end
      video_beat = 0;
    end
  endfunction

  // the next rin_tuser restarts the group of frame f, even after a whole packet
  function automatic void restart_group(int f);
    ref_frame = f;
    ref_packet = 0;
    ref_word = 0;
  endfunction

  // the next group belongs to a frame without a line pair, so its words serve no record
  function automatic void skip_group();
    empty_groups++;
  endfunction

  // A rin_tuser word before any whole packet restarts the same frame. The
  // length of a packet is judged at its last word by the width of the latest
  // frame start. With first_whole set, a precinct keeps the first packet that
  // ended with rin_tlast. Taken before the precinct starts, that packet holds its
  // buffer half until the start, and a later packet of the precinct is late.
  function automatic void ref_word_in();
    int r;
    if (rin_tuser) begin
      empty_open = empty_groups > 0;
      if (empty_open) begin
        empty_groups--;
        return;
      end
      user_begin = cycle;
      if (ref_frame < 0 || ref_packet > 0)
        ref_frame++;
      ref_packet = 0;
      ref_word = 0;
    end
    if (ref_frame < 0 || empty_open)
      return;
    ref_word++;
    if (ref_word == 3) begin
      r = record_of(ref_frame, ref_packet, 0);
      if (r >= 0)
        ref_third[r] = cycle;
    end
    if (rin_tlast) begin
      r = record_of(ref_frame, ref_packet, 0);
      if (r >= 0 && !(first_whole && ref_end[r] != 0)) begin
        ref_end[r] = cycle;
        ref_user[r] = user_begin;
        ref_whole[r] = ref_word == reference_words(video_width);
      end
      ref_packet++;
      ref_word = 0;
    end
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // the first frame after a core reset, a BIST run or a change of size
  function automatic bit frame_forced(int r);
    int f = -1;
    if (records[r].frame - records[first].frame == restart_frame)
      return 1;
    for (int q = first; q < r; q++)
      if (records[q].frame == records[r].frame - 1)
        f = q;
    return f >= 0 && (records[f].width != records[r].width || records[f].height != records[r].height);
  endfunction

  // Production of record r starts between earliest and latest. Its reference
  // is complete when its last word was taken in time, and missing when it was
  // taken too late or not whole. A packet still missing when the bitstream
  // packet of its precinct ends comes later than latest.
  function automatic void classify(int r);
    int same = -1;
    int after;
    longint free_at = 0;
    longint clear_at = 0;
    longint previous = 0;
    bit dropped = 0;
    if (exact && (active.refresh != 0 || !active.diff_en))
      fail($sformatf("case %s: reference outcomes need difference coding without refresh",
                     active.name));
    for (int q = r - 1; q >= first && same < 0; q--)
      if (records[q].index % 2 == records[r].index % 2)
        same = q;
    if (same >= 0) begin
      free_at = later(bs_last[same], rout_last[same]) + HALF_START;
      clear_at = later(free_at, bs_first[same] + CLEAR_LATE);
    end
    if (r > first)
      previous = bs_first[r - 1];
    if (records[r].last && !records[r].cut) begin
      earliest[r] = later(lines_ready[r] + END_START, free_at);
      latest[r] = later(later(lines_ready[r] + END_START, clear_at), previous);
    end else begin
      earliest[r] = later(lines_ready[r] + LINE_START, free_at);
      latest[r] = later(later(lines_ready[r] + LINE_START + LINE_SPREAD, clear_at), previous);
    end
    if (frame_forced(r))
      outcome[r] = OUTCOME_FRAME;
    else if (lines_ready[r] == 0) begin
      outcome[r] = OUTCOME_FREE;
      if (exact)
        fail($sformatf("frame %0d precinct %0d: no video beat closed it", records[r].frame,
                       records[r].index));
    end else if (ref_end[r] == 0 || !ref_whole[r] || ref_end[r] + REF_MISSING >= latest[r])
      outcome[r] = OUTCOME_MISSING;
    // opened by a rin_tuser taken before the frame began, a packet belongs to the ended frame,
    // which has started its precinct, will start it as k, or never starts it
    else if (ref_user[r] < frame_begin[records[r].frame])
      outcome[r] = OUTCOME_MISSING;
    else if (size_drop[r] != 0 && earliest[r] >= size_drop[r] + SIZE_DROP) begin
      outcome[r] = OUTCOME_MISSING;
      dropped = 1;
    end else if (size_drop[r] != 0 && latest[r] >= size_drop[r] + SIZE_DROP)
      outcome[r] = OUTCOME_FREE;
    else if (ref_end[r] + REF_COMPLETE <= earliest[r])
      outcome[r] = OUTCOME_COMPLETE;
    else
      outcome[r] = OUTCOME_FREE;
    if (exact && records[r].wrong && ref_end[r] == 0)
      fail($sformatf("frame %0d precinct %0d: the record has a reference packet of the wrong length, the port events none",
                     records[r].frame, records[r].index));
    if (exact && records[r].wrong && ref_end[r] != 0 && ref_whole[r])
      fail($sformatf("frame %0d precinct %0d: the record has a reference packet of the wrong length, the port events a whole one",
                     records[r].frame, records[r].index));
    // a wrong-length packet taken before its precinct starts holds the half until that start,
    // so at most two words of the next packet there come in before E
    after = record_of(records[r].frame - records[first].frame, records[r].index + 2, 0);
    if (exact && outcome[r] != OUTCOME_FRAME && ref_end[r] != 0 && !ref_whole[r] && ref_end[r] < earliest[r] && after >= 0
        && ref_third[after] != 0 && ref_third[after] < earliest[r])
      fail($sformatf("frame %0d precinct %0d: word 2 of the packet of precinct %0d taken in cycle %0d, while the wrong-length packet of %0d held its half until at least %0d",
                     records[r].frame, records[r].index, records[r].index + 2, ref_third[after],
                     records[r].index, earliest[r]));
    if (exact && dropped != records[r].missing)
      fail($sformatf("frame %0d precinct %0d: the port events %s its reference by the change of size, the record %s",
                     records[r].frame, records[r].index, dropped ? "drop" : "keep",
                     records[r].missing ? "drops it" : "keeps it"));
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

  // A precinct is coded only once its next odd line has been written whole,
  // and the last precinct of a frame once the frame has ended, so neither
  // of its packets may begin earlier.
  function automatic void check_final(int r, string stream);
    longint final_at;
    string ending;
    if (r < first || r >= stop || aborting)
      return;
    if (records[r].cut) begin
      final_at = cut_beat[r];
      ending = "the cut of its frame";
    end else if (records[r].last) begin
      final_at = lines_ready[r];
      ending = "the end of its frame";
    end else begin
      final_at = odd_end[r];
      ending = $sformatf("the last beat of line %0d", 2 * records[r].index + 3);
    end
    if (final_at == 0 || final_at >= cycle)
      fail($sformatf("frame %0d precinct %0d: %s packet begins in cycle %0d, before %s",
                     records[r].frame, records[r].index, stream, cycle, ending));
  endfunction

  // SOC and EOC alternate, except where an abort or a core reset ends a frame
  function automatic void codestream_marks(int frame, bit soc, bit eoc);
    if (soc) begin
      if (frame_open)
        fail($sformatf("frame %0d: SOC before the EOC of the frame before", frame));
      frame_open = 1;
      frame_lost = 0;
    end
    if (eoc) begin
      if (!frame_open && !frame_lost)
        fail($sformatf("frame %0d: EOC without a SOC before it", frame));
      frame_open = 0;
      frame_lost = 0;
    end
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
    bit same;
    bit allow_normal;
    bit allow_forced;
    bit eoc;

    if (terminator) begin
      if (!aborting || bs_start > abort_cycle)
        fail("bitstream packet closed with tkeep = 0 outside an abort");
      cut_packets++;
      return;
    end
    // the EOC always ends the packet of the frame's last precinct
    if (bs_bytes == 2 && head[0] == 8'hFF && head[1] == 8'h11) begin
      fail($sformatf("EOC packet of its own in cycle %0d", cycle));
      codestream_marks(bs_next > first ? records[bs_next - 1].frame : -1, 0, 1);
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
      if ({head[2], head[3]} != 16'hFF12 || {head[4], head[5]} != 16'(rec.width)
          || {head[6], head[7]} != 16'(rec.height) || {head[8], head[9]} != 16'h0)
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
    eoc = bs_bytes == offset + 8 + length && {tail[1], tail[0]} == 16'hFF11;
    if (index != rec.index || header[8:0] != 0)
      fail($sformatf("frame %0d precinct %0d: precinct header %012x", rec.frame, rec.index,
                     header));
    if (rec.last && !eoc)
      fail($sformatf("frame %0d precinct %0d: the last precinct of its frame without EOC at the end of its packet",
                     rec.frame, rec.index));
    if (offset + 6 + length + (rec.last ? 2 : 0) != bs_bytes)
      fail($sformatf("frame %0d precinct %0d: Lprc %0d in a packet of %0d bytes", rec.frame,
                     rec.index, length, bs_bytes));

    normal = setting == rec.setting && mode == rec.diff && bs_bytes == rec.bytes
          && bs_crc == rec.crc;
    forced = setting == rec.forced_setting && mode == 0 && bs_bytes == rec.forced_bytes
          && bs_crc == rec.forced_crc;
    same = rec.forced_crc == rec.crc;
    classify(r);
    if (exact) begin
      allow_normal = outcome[r] != OUTCOME_MISSING || same;
      allow_forced = outcome[r] == OUTCOME_MISSING || outcome[r] == OUTCOME_FREE;
      if (outcome[r] == OUTCOME_MISSING)
        missing_decided++;
      if (outcome[r] == OUTCOME_FREE)
        free_total++;
      if (outcome[r] == OUTCOME_FREE && same)
        free_alike++;
    end else begin
      allow_normal = 1;
      allow_forced = rec.frame >= forced_from;
    end
    if (normal && allow_normal)
      alternative[r] = 1;
    else if (forced && allow_forced) begin
      alternative[r] = 2;
      if (exact && outcome[r] == OUTCOME_FREE)
        missing_free++;
    end else
      fail($sformatf("frame %0d precinct %0d: setting %0d mode %0d, %0d bytes, crc %08x; normal %0d/%0d, %0d bytes, crc %08x; forced intra %0d/0, %0d bytes, crc %08x%s",
                     rec.frame, rec.index, setting, mode, bs_bytes, bs_crc, rec.setting,
                     rec.diff, rec.bytes, rec.crc, rec.forced_setting, rec.forced_bytes,
                     rec.forced_crc, allow_forced ? "" : allow_normal ? " (forced not allowed here)"
                                                                       : " (reference missing)"));
    bs_first[r] = bs_start;
    bs_last[r] = cycle;
    bs_bytes_of[r] = bs_bytes;
    bs_crc_of[r] = bs_crc;
    bs_next++;
    check_reference(r);

    codestream_marks(rec.frame, offset != 0, eoc);
  endfunction

  function automatic void bs_beat();
    if (!bs_open) begin
      if (late_start(cycle))
        fail("bitstream beat while none may start");
      bs_open = 1;
      bs_start = cycle;
      bs_bytes = 0;
      bs_crc = '1;
      check_final(bs_next, "bitstream");
    end
    if (!keep_ok(bs_tkeep, bs_tlast))
      fail($sformatf("bs_tkeep %02x with bs_tlast %0d", bs_tkeep, bs_tlast));
    for (int k = 0; k < 8; k++)
      if (bs_tkeep[k]) begin
        if (bs_bytes < 32)
          head[bs_bytes] = bs_tdata[8 * k +: 8];
        tail[1] = tail[0];
        tail[0] = bs_tdata[8 * k +: 8];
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
      check_final(rout_next, "reference");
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
      if (vid_tvalid && vid_tready)
        video_beat_in();
      if (rin_tvalid && rin_tready)
        ref_word_in();
      if (bs_tvalid && bs_tready)
        bs_beat();
      if (rout_tvalid && rout_tready)
        rout_beat();
    end

endmodule
