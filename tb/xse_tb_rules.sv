`timescale 1ns / 1ps

module xse_tb_rules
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
  input  logic        rout_tlast
);

  // interface specification, section Bitstream: word wait
  localparam int WORD_WAIT = 2;
  localparam int MAX_BYTES = 16384;
  localparam int MAX_GROUPS = 484;
  localparam int MAX_WORDS = 1088;

  int errors = 0;
  int words_checked = 0;
  int worst_wait = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // geometry of the four packets of a precinct

  function automatic int band_groups(int b, int width);
    int coefficients;
    case (b)
      0, 1: coefficients = width / 32;
      2: coefficients = width / 16;
      3: coefficients = width / 8;
      4: coefficients = width / 4;
      5, 6, 7: coefficients = width / 2;
      8, 9, 14, 15: coefficients = width / 64;
      10, 16: coefficients = width / 32;
      11, 17: coefficients = width / 16;
      12, 18: coefficients = width / 8;
      default: coefficients = width / 4;
    endcase
    return (coefficients + 3) / 4;
  endfunction

  function automatic int packet_groups(int q, int width);
    int first_band[5] = '{0, 6, 8, 14, 20};
    int n = 0;
    for (int b = first_band[q]; b < first_band[q + 1]; b++)
      n += band_groups(b, width);
    return n;
  endfunction

  // reference output: the cycle in which each word of the last four packets
  // was first offered, 0 while it has not been

  longint rout_offer[4][MAX_WORDS];
  int     rout_started = 0;
  int     rout_word = 0;
  bit     rout_open = 0;
  bit     rout_held = 0;

  // bitstream packet in progress and its parse

  logic [7:0] bytes[MAX_BYTES];
  int     byte_count = 0;
  int     bs_started = 0;
  int     bs_packet = 0;
  int     bs_words = 0;
  bit     bs_open = 0;
  bit     bs_held = 0;
  longint bs_offer = 0;
  longint bs_taken = 0;
  int     width = 0;

  int     stage = 0;
  int     position = 0;
  int     part = 0;
  int     count_bytes = 0;
  int     data_bytes = 0;
  int     groups[4];
  int     base[4];
  int     data_start[4];
  int     data_bits[4][MAX_GROUPS + 1];
  bit     mapped[4];

  bit     resync = 0;

  function automatic bit stream_bit(int index);
    return bytes[index / 8][7 - index % 8];
  endfunction

  // A precinct starts with SOC and the picture and slice headers on precinct 0,
  // then the precinct header and four packets of header, count subpacket and
  // data subpacket.
  function automatic void parse();
    logic [39:0] header;
    int bit_index;
    int planes;
    bit more;
    more = 1;
    while (more) begin
      more = 0;
      case (stage)
        0: if (byte_count >= 2) begin
          if (bytes[0] == 8'hFF && bytes[1] == 8'h10) begin
            if (byte_count >= 14) begin
              width = int'({bytes[4], bytes[5]});
              position = 20;
              stage = 1;
              more = 1;
            end
          end else begin
            position = 6;
            stage = 1;
            more = 1;
          end
          if (stage == 1 && (width < 64 || width > 1920 || width % 64 != 0))
            stage = 4;
        end
        1: if (byte_count >= position + 5) begin
          header = {bytes[position], bytes[position + 1], bytes[position + 2],
                    bytes[position + 3], bytes[position + 4]};
          data_bytes = int'(header[38:24]);
          count_bytes = int'(header[23:11]);
          position += 5;
          stage = 2;
          more = 1;
        end
        2: if (byte_count >= position + count_bytes) begin
          groups[part] = packet_groups(part, width);
          base[part] = part == 0 ? 0 : base[part - 1] + groups[part - 1];
          bit_index = 8 * position;
          data_bits[part][0] = 0;
          for (int i = 0; i < groups[part]; i++) begin
            planes = 0;
            while (bit_index < 8 * (position + count_bytes) && stream_bit(bit_index)) begin
              planes++;
              bit_index++;
            end
            bit_index++;
            data_bits[part][i + 1] = data_bits[part][i] + (planes > 0 ? 4 * planes + 4 : 0);
          end
          data_start[part] = position + count_bytes;
          mapped[part] = 1;
          position = data_start[part] + data_bytes;
          part++;
          stage = part < 4 ? 1 : 3;
          more = stage == 1;
        end
        default: ;
      endcase
    end
  endfunction

  // word w of a packet is due once the group holding the first bit of word
  // w + 1 has its reference word offered on rout
  function automatic void check_word(int w);
    longint next_bit;
    longint offset;
    longint since;
    int group;
    int address;
    int ref_word;
    int slot;
    int wait_cycles;
    next_bit = 64 * longint'(w + 1);
    for (int q = 0; q < 4; q++) begin
      if (!mapped[q])
        continue;
      offset = next_bit - 8 * longint'(data_start[q]);
      if (offset < 0 || offset >= data_bits[q][groups[q]])
        continue;
      group = 0;
      while (data_bits[q][group + 1] <= offset)
        group++;
      address = base[q] + group;
      ref_word = 3 * (address / 4) + (address % 4 == 0 ? 0 : address % 4 == 1 ? 1 : 2);
      if (rout_started <= bs_packet || rout_started > bs_packet + 4 || ref_word >= MAX_WORDS)
        return;
      slot = bs_packet % 4;
      if (rout_offer[slot][ref_word] == 0)
        return;
      since = rout_offer[slot][ref_word] > bs_taken ? rout_offer[slot][ref_word] : bs_taken;
      wait_cycles = int'(bs_offer - since);
      words_checked++;
      if (wait_cycles > worst_wait)
        worst_wait = wait_cycles;
      if (wait_cycles > WORD_WAIT)
        fail($sformatf("bitstream word %0d of packet %0d offered in cycle %0d, %0d cycles after its group %0d left on rout (word %0d) and the word before was taken",
                       w, bs_packet, bs_offer, wait_cycles, address, ref_word));
      return;
    end
  endfunction

  function automatic void report();
    if (words_checked == 0)
      $display("bitstream words held to the word wait: none");
    else
      $display("bitstream words held to the word wait: %0d, longest wait %0d cycles",
               words_checked, worst_wait);
  endfunction

  function automatic void restart();
    rout_started = 0;
    rout_open = 0;
    rout_held = 0;
    bs_started = 0;
    bs_open = 0;
    bs_held = 0;
    resync = 0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      restart();
      width = 0;
    end else begin
      // reference output
      if (rout_tvalid && !rout_held) begin
        if (!rout_open) begin
          rout_open = 1;
          rout_word = 0;
          rout_started++;
          for (int k = 0; k < MAX_WORDS; k++)
            rout_offer[(rout_started - 1) % 4][k] = 0;
        end
        if (rout_word < MAX_WORDS)
          rout_offer[(rout_started - 1) % 4][rout_word] = cycle;
      end
      rout_held = rout_tvalid && !rout_tready;
      if (rout_tvalid && rout_tready) begin
        rout_word++;
        if (rout_tlast) begin
          rout_open = 0;
          if (width != 0 && rout_word < reference_words(width) && rout_tdata == 0)
            resync = 1;
        end
      end

      // bitstream
      if (bs_tvalid && !bs_held)
        bs_offer = cycle;
      bs_held = bs_tvalid && !bs_tready;
      if (bs_tvalid && bs_tready) begin
        if (!bs_open) begin
          bs_open = 1;
          bs_packet = bs_started;
          bs_started++;
          bs_words = 0;
          byte_count = 0;
          stage = resync ? 4 : 0;
          part = 0;
          mapped = '{0, 0, 0, 0};
        end
        for (int k = 0; k < 8; k++)
          if (bs_tkeep[k] && byte_count < MAX_BYTES) begin
            bytes[byte_count] = bs_tdata[8 * k +: 8];
            byte_count++;
          end
        if (bs_tlast) begin
          bs_open = 0;
          if (bs_tkeep == 0)
            resync = 1;
        end else begin
          parse();
          check_word(bs_words);
        end
        bs_words++;
        bs_taken = cycle;
      end

      // an abort cuts packets with a terminator, and both streams restart
      // together from precinct 0
      if (resync && !bs_open && !rout_open)
        restart();
    end
  end

endmodule
