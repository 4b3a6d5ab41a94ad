`timescale 1ns / 1ps

package xse_tb_pkg;

  // STILL is the noise of frame 0 in every frame, CURSOR the still desktop with
  // eight luma columns inverted from column 8 * frame on
  typedef enum int {NOISE, STILL, DESKTOP, MOVING, BARS, CURSOR} content_e;

  typedef struct {
    string       name;
    int          width;
    int          height;
    int          lines;
    int          frames;
    content_e    content;
    int          seed;
    int          budget;
    logic [59:0] gains;
    int          refresh;
    bit          diff_en;
    int          first_frame;
  } case_t;

  // one expectation record of a coded precinct
  typedef struct {
    int          frame;
    int          index;
    bit          last;
    bit          missing;
    bit          wrong;
    int          width;
    int          height;
    int          setting;
    bit          diff;
    int          bytes;
    logic [31:0] crc;
    logic [31:0] ref_crc;
    int          forced_setting;
    int          forced_bytes;
    logic [31:0] forced_crc;
    logic [31:0] forced_ref_crc;
    int          ref_words;
    bit          cut;
  } record_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          user;
  } word_t;

  typedef struct {
    int frames;
    int precincts;
    int overruns;
    int budget_errors;
    int ref_missing;
    int last_setting;
    bit last_diff;
    bit upd_lost;
    int cfg_count;
    int cfg_budget;
    int line_errors;
    int reserved;
  } status_t;

  function automatic status_t status_fields(logic [111:0] s);
    status_t st;
    st.frames = int'(s[15:0]);
    st.precincts = int'(s[31:16]);
    st.overruns = int'(s[47:32]);
    st.budget_errors = int'(s[55:48]);
    st.ref_missing = int'(s[63:56]);
    st.last_setting = int'(s[67:64]);
    st.last_diff = s[68];
    st.upd_lost = s[69];
    st.cfg_count = int'(s[77:70]);
    st.cfg_budget = int'(s[93:78]);
    st.line_errors = int'(s[101:94]);
    st.reserved = int'(s[111:102]);
    return st;
  endfunction

  // content generators

  function automatic int unsigned hash32(int unsigned a, int unsigned b, int unsigned c,
                                         int unsigned seed);
    int unsigned h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D + seed * 32'h27D4EB2F;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [7:0] sample(case_t c, int frame, int line, int i);
    int x;
    logic [7:0] s;
    if (c.content == NOISE)
      return 8'(hash32(frame, line, i, c.seed));
    if (c.content == STILL)
      return 8'(hash32(0, line, i, c.seed));
    if (c.content == BARS) begin
      if (i >= c.width)
        return 8'h80;
      return (((16'h107C >> (i % 16)) & 16'd1) != 0) != (line % 4 == 0) ? 8'hFF : 8'h00;
    end
    if (i >= c.width)
      return (hash32(1, line >> 1, i >> 3, 7) & 1) != 0 ? 8'h90 : 8'h80;
    x = c.content == MOVING ? (i + 4 * frame) % c.width : i;
    s = (hash32(0, line >> 1, x >> 2, 7) & 3) == 0 ? 8'h20 : 8'hD0;
    if (c.content == CURSOR && (i + c.width - 8 * frame % c.width) % c.width < 8)
      s = s ^ 8'hF0;
    return s;
  endfunction

  function automatic logic [15:0] beat(case_t c, int frame, int line, int j);
    return {sample(c, frame, line, 2 * j + 1), sample(c, frame, line, 2 * j)};
  endfunction

  // crc-32, reflected 0xEDB88320

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ 32'(data);
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] data);
    for (int k = 0; k < 8; k++)
      crc = crc32_byte(crc, data[8 * k +: 8]);
    return crc;
  endfunction

  // cases

  function automatic logic [59:0] gains_of(int gain, logic [19:0] zero_bands);
    logic [59:0] g = '0;
    for (int b = 0; b < 20; b++)
      if (!zero_bands[b])
        g[3 * b +: 3] = 3'(gain);
    return g;
  endfunction

  function automatic case_t case_by_name(string name);
    case_t c;
    c.name = name;
    c.seed = 0;
    c.gains = '0;
    c.refresh = 0;
    c.diff_en = 1;
    c.first_frame = 0;
    case (name)
      "full": begin
        c.width = 1920; c.height = 1080; c.lines = 26; c.frames = 1;
        c.content = NOISE; c.seed = 1; c.budget = 2400;
      end
      "partial": begin
        c.width = 1280; c.height = 24; c.lines = 24; c.frames = 2;
        c.content = DESKTOP; c.budget = 1500;
        c.gains = gains_of(1, 20'b0000_1100_0011_0100_0011);
      end
      "small": begin
        c.width = 256; c.height = 8; c.lines = 8; c.frames = 3;
        c.content = MOVING; c.budget = 300;
      end
      "refresh": begin
        c.width = 256; c.height = 8; c.lines = 8; c.frames = 3;
        c.content = MOVING; c.budget = 300; c.gains = gains_of(1, '0); c.refresh = 2;
      end
      "tiny": begin
        c.width = 64; c.height = 4; c.lines = 4; c.frames = 2;
        c.content = NOISE; c.seed = 3; c.budget = 40;
      end
      "tinyerr": begin
        c.width = 64; c.height = 4; c.lines = 4; c.frames = 1;
        c.content = NOISE; c.seed = 4; c.budget = 30; c.gains = gains_of(2, '0);
      end
      "wide": begin
        c.width = 1920; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = MOVING; c.budget = 4202; c.gains = 60'o10210210210210210210;
      end
      "resize": begin
        c.width = 1920; c.height = 1080; c.lines = 8; c.frames = 2;
        c.content = DESKTOP; c.budget = 2400;
      end
      "clamp": begin
        c.width = 256; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = DESKTOP; c.budget = 300;
      end
      "cut": begin
        c.width = 256; c.height = 16; c.lines = 6; c.frames = 5;
        c.content = MOVING; c.budget = 300;
      end
      "cutuser", "cutline", "cutthen", "refback", "refend", "cuttwo", "cutwin", "cutwait",
      "cutodd", "cutsize", "cutzero", "refone", "refearly", "cutredo": begin
        c.width = 64; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = DESKTOP; c.budget = 64;
      end
      "cutheld": begin
        c.width = 64; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = NOISE; c.seed = 5; c.budget = 64;
      end
      "cutdiff0", "cutdiff1", "cutdiff2": begin
        c.width = 64; c.height = 8; c.lines = 8; c.frames = 3;
        c.content = STILL; c.seed = 7; c.budget = 64;
      end
      "cutclose": begin
        c.width = 64; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = NOISE; c.seed = 6; c.budget = 320;
      end
      "twoline": begin
        c.width = 64; c.height = 2; c.lines = 2; c.frames = 4;
        c.content = DESKTOP; c.budget = 64;
      end
      "refgroup": begin
        c.width = 64; c.height = 8; c.lines = 8; c.frames = 4;
        c.content = DESKTOP; c.budget = 65535;
      end
      "refskip": begin
        c.width = 256; c.height = 12; c.lines = 12; c.frames = 2;
        c.content = DESKTOP; c.budget = 300;
      end
      "refzero": begin
        c.width = 64; c.height = 12; c.lines = 12; c.frames = 3;
        c.content = DESKTOP; c.budget = 64;
      end
      "refwait": begin
        c.width = 64; c.height = 6; c.lines = 6; c.frames = 3;
        c.content = DESKTOP; c.budget = 64;
      end
      "refspan", "refspancut": begin
        c.width = 128; c.height = 6; c.lines = 6; c.frames = 4;
        c.content = CURSOR; c.budget = 65535;
      end
      "refnever": begin
        c.width = 128; c.height = 6; c.lines = 6; c.frames = 3;
        c.content = CURSOR; c.budget = 65535;
      end
      "refempty": begin
        c.width = 128; c.height = 6; c.lines = 6; c.frames = 4;
        c.content = CURSOR; c.budget = 65535;
      end
      "refrestart": begin
        c.width = 64; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = DESKTOP; c.budget = 65535;
      end
      "coarse": begin
        c.width = 256; c.height = 8; c.lines = 8; c.frames = 2;
        c.content = MOVING; c.budget = 57; c.gains = gains_of(3, '0);
      end
      "bars": begin
        c.width = 256; c.height = 8; c.lines = 8; c.frames = 1;
        c.content = BARS; c.budget = 66;
      end
      default: $fatal(1, "unknown case %s", name);
    endcase
    return c;
  endfunction

  // configuration ring image
  function automatic logic [111:0] ring_config(case_t c, bit enable);
    logic [111:0] r = '0;
    r[0] = enable;
    r[1] = c.diff_en;
    r[6:2] = 5'(c.width / 64);
    r[17:7] = 11'(c.height);
    r[33:18] = 16'(c.budget);
    r[41:34] = 8'(c.refresh);
    r[101:42] = c.gains;
    return r;
  endfunction

  // precinct geometry
  function automatic int group_count(int width);
    int luma[8];
    int chroma[6];
    int g = 0;
    luma = '{width / 32, width / 32, width / 16, width / 8, width / 4, width / 2, width / 2,
             width / 2};
    chroma = '{width / 64, width / 64, width / 32, width / 16, width / 8, width / 4};
    foreach (luma[b])
      g += (luma[b] + 3) / 4;
    foreach (chroma[b])
      g += 2 * ((chroma[b] + 3) / 4);
    return g;
  endfunction

  function automatic int reference_words(int width);
    return 3 * ((group_count(width) + 3) / 4);
  endfunction

endpackage
