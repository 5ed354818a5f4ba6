`timescale 1ns/1ps
// Comber-PPE testbench reference model, DRAM images and scoreboard state
package ppe_tb_pkg;
  import ppe_pkg::*;

  typedef logic [511:0] line_t;
  typedef logic [575:0] record_t;
  typedef logic [37:0]  page_t;

  // Outputs may still move for this many edges after rst_n falls, because the
  // synchronized reset is registered at the spine and again at each slice boundary.
  localparam int RESET_GRACE = 6;

  // the init sweep writes 256 tag entries before the first credit
  localparam int SWEEP_CYCLES = 256;

  localparam int HOST_REQ_CREDITS = 8;

  // APB transfer lengths in pclk cycles, setup phase included
  localparam int APB_ISOLATED_CYCLES = 5;
  localparam int APB_FIRST_AFTER_PRESETN_CYCLES = 6;

  // APB register map
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_SENSOR_CTRL = 12'h010;
  localparam logic [11:0] REG_SENSOR_CODE = 12'h014;
  localparam logic [11:0] REG_THR_HIGH    = 12'h018;
  localparam logic [11:0] REG_THR_LOW     = 12'h01C;
  localparam logic [11:0] REG_SLICE_BASE  = 12'h100;
  localparam logic [31:0] ID_VALUE        = 32'h5050_4501;

  // reference state of one page
  typedef struct {
    logic [3:0]  code;
    logic [63:0] init_vector;
    logic [63:0] wrote;
    logic [63:0] promoted;
  } page_info_t;

  typedef struct {
    logic [1:0]  op;
    page_t       page;
    logic [5:0]  line;
    line_t       data;
    int          gap;
  } host_req_t;

  typedef struct {
    int               slice;
    page_t            page;
    logic [5:0]       line;
    logic [1:0]       op;
    line_t            data;
    longint unsigned  edge0;
  } expected_read_t;

  typedef struct {
    logic [43:0] key;
    line_t       data;
  } pending_write_t;

  typedef struct {
    longint unsigned launch;
    logic [1:0]      op;
    logic [61:0]     addr;
  } command_log_t;

  typedef struct {
    longint unsigned accept;
    page_t           page;
    logic [5:0]      line;
  } raw_write_t;

  typedef enum int {REGION_NONE, REGION_RAW, REGION_COMP, REGION_META} region_t;

  // Shared state of the models and the scoreboard. Everything is static, and the
  // helpers are class methods, which Verilator builds once instead of inlining
  // them at every call.
  class bench;

    // ------------------------------------------------------------------
    // run state and reporting

    static longint unsigned cycle = 0;
    static int errors = 0;
    static int error_limit = 8;
    static string case_name = "setup";

    static function void fail(string msg);
      errors++;
      $display("ERROR cycle %0d time %0t case '%s': %s", cycle, $realtime, case_name, msg);
    endfunction

    static function string choose(bit condition, string when_true, string when_false);
      if (condition)
        return when_true;
      return when_false;
    endfunction

    static function void info(string msg);
      $display("INFO  cycle %0d case '%s': %s", cycle, case_name, msg);
    endfunction

    static function void set_case(string name);
      case_name = name;
      $display("CASE  cycle %0d: %s", cycle, name);
    endfunction

    // ------------------------------------------------------------------
    // random numbers (own generator, so every simulator gives one sequence per seed)

    // Each model draws from its own stream (0 tests, 1 host, 2 to 5 channels),
    // so the order in which processes run at one edge changes no stimulus.
    static longint unsigned prng_state [8] = '{default: 64'h2545_F491_4F6C_DD1D};

    static function longint unsigned rand64(int stream = 0);
      prng_state[stream] ^= prng_state[stream] >> 12;
      prng_state[stream] ^= prng_state[stream] << 25;
      prng_state[stream] ^= prng_state[stream] >> 27;
      return prng_state[stream] * 64'h2545_F491_4F6C_DD1D;
    endfunction

    static function void seed_random(longint unsigned seed);
      for (int stream = 0; stream < 8; stream++) begin
        prng_state[stream] = (seed + 64'(stream) * 64'h1_0000_0001) * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
        if (prng_state[stream] == 0)
          prng_state[stream] = 1;
        repeat (8) void'(rand64(stream));
      end
    endfunction

    static function int unsigned rand_below(int unsigned limit, int stream = 0);
      if (limit == 0)
        return 0;
      return int'(rand64(stream) % longint'(limit));
    endfunction

    static function bit chance(int percent, int stream = 0);
      return rand_below(100, stream) < percent;
    endfunction

    static function line_t rand_line();
      line_t value;
      for (int i = 0; i < 8; i++)
        value[64*i +: 64] = rand64();
      return value;
    endfunction

    static function int rand_range(int low, int high);
      return low + int'(rand_below(high - low + 1));
    endfunction

    // ------------------------------------------------------------------
    // address map

    static logic [61:0] raw_base [4] = '{default: '0};
    static logic [61:0] comp_base [4] = '{default: '0};
    static logic [61:0] meta_base [4] = '{default: '0};

    static function int slice_of(page_t page);
      logic [1:0] s;
      s = page[1:0] ^ page[3:2] ^ page[5:4] ^ page[7:6];
      return int'(s);
    endfunction

    static function logic [35:0] local_of(page_t page);
      return page[37:2];
    endfunction

    static function page_t page_of(int slice, logic [35:0] local_page);
      logic [1:0] low;
      low = 2'(slice) ^ local_page[1:0] ^ local_page[3:2] ^ local_page[5:4];
      return {local_page, low};
    endfunction

    static function page_t make_page(int slice, int index, logic [27:0] tag);
      return page_of(slice, {tag, 8'(index)});
    endfunction

    static function int index_of(page_t page);
      return int'(page[9:2]);
    endfunction

    static function int slot_bytes(logic [3:0] code);
      if (code > 4'd8)
        return 72;
      return 8 * (int'(code) + 1);
    endfunction

    static function logic [61:0] raw_addr(page_t page, int line);
      return raw_base[slice_of(page)] + 62'({local_of(page), 6'(line)});
    endfunction

    static function logic [61:0] meta_addr(page_t page);
      return meta_base[slice_of(page)] + 62'(local_of(page));
    endfunction

    static function logic [63:0] record_offset(page_t page, int line, logic [3:0] code);
      return 64'(local_of(page)) * 64'd4608 + 64'(line * slot_bytes(code));
    endfunction

    static function logic [61:0] record_addr(page_t page, int line, logic [3:0] code);
      logic [63:0] offset;
      offset = record_offset(page, line, code);
      return comp_base[slice_of(page)] + offset[61:6];
    endfunction

    static function bit record_two(page_t page, int line, logic [3:0] code);
      logic [63:0] offset;
      offset = record_offset(page, line, code);
      return int'(offset[5:0]) + slot_bytes(code) > 64;
    endfunction

    // Bases are spread so that no two regions of one channel overlap, and the
    // high register halves carry random bits. Slices 0 and 3 take low bits just
    // under a power of two, so address sums carry far up, and slice 1 takes small
    // ones. Slice 3 sits just under 2^42, so page * 72 added to its compressed base
    // can carry twice into bit 42.
    static function logic [61:0] base_low(int slice);
      case (slice)
        0:       return 62'(64'h00FF_FFFF_FFFF - (rand64() & 64'hFFF));
        1:       return 62'(rand64() & 64'h3F);
        3:       return 62'(64'h03FF_FFFF_FFFF - (rand64() & 64'hFFF));
        default: return 62'(rand64() & 64'h00FF_FFFF_FFFF);
      endcase
    endfunction

    static function void choose_bases();
      logic [61:0] high;
      high = 62'(rand64()) & 62'h0FF0_0000_0000_0000;
      for (int s = 0; s < 4; s++) begin
        raw_base[s]  = high + (62'(0 * 4 + s) << 45) + base_low(s);
        comp_base[s] = high + (62'(1 * 4 + s) << 45) + base_low(s);
        meta_base[s] = high + (62'(2 * 4 + s) << 45) + base_low(s);
        info($sformatf("slice %0d bases: raw %h, compressed %h, metadata %h", s, raw_base[s], comp_base[s], meta_base[s]));
      end
    endfunction

    // ------------------------------------------------------------------
    // DRAM images, one per channel, keyed by {channel, line address}

    static line_t dram [logic [63:0]];
    static bit    raw_written [logic [63:0]];

    static function logic [63:0] dram_key(int channel, logic [61:0] addr);
      return {2'(channel), addr};
    endfunction

    // never-written lines read back as a fixed pattern of their address
    static function line_t dram_fill(logic [63:0] key);
      line_t value;
      longint unsigned mix;
      mix = key ^ 64'hA5A5_5A5A_C3C3_3C3C;
      for (int i = 0; i < 8; i++) begin
        mix = (mix ^ (mix >> 31)) * 64'hBF58_476D_1CE4_E5B9 + 64'(i);
        value[64*i +: 64] = mix;
      end
      return value;
    endfunction

    static function line_t dram_read(int channel, logic [61:0] addr);
      logic [63:0] key;
      key = dram_key(channel, addr);
      if (dram.exists(key))
        return dram[key];
      return dram_fill(key);
    endfunction

    static function void dram_write(int channel, logic [61:0] addr, line_t value);
      dram[dram_key(channel, addr)] = value;
    endfunction

    // ------------------------------------------------------------------
    // record codec

    // encodings in the order of the codes, undefined codes last
    static function int encoding_class(logic [7:0] encoding);
      if (encoding <= ENC_B2D1)
        return int'(encoding);
      if (encoding == ENC_ESCAPE)
        return 6;
      return 7;
    endfunction

    static function int record_size(logic [7:0] encoding);
      case (encoding)
        ENC_ZERO: return 1;
        ENC_B8D1: return 17;
        ENC_B8D2: return 25;
        ENC_B4D1: return 21;
        ENC_B4D2: return 37;
        ENC_B2D1: return 35;
        default:  return 65;
      endcase
    endfunction

    static function line_t decode_record(record_t record);
      line_t value;
      logic [63:0] base64;
      logic [31:0] base32;
      logic [15:0] base16;
      value = '0;
      case (record[7:0])
        ENC_ZERO: value = '0;
        ENC_B8D1: begin
          base64 = record[8 +: 64];
          for (int i = 0; i < 8; i++)
            value[64*i +: 64] = base64 + 64'(signed'(record[72 + 8*i +: 8]));
        end
        ENC_B8D2: begin
          base64 = record[8 +: 64];
          for (int i = 0; i < 8; i++)
            value[64*i +: 64] = base64 + 64'(signed'(record[72 + 16*i +: 16]));
        end
        ENC_B4D1: begin
          base32 = record[8 +: 32];
          for (int i = 0; i < 16; i++)
            value[32*i +: 32] = base32 + 32'(signed'(record[40 + 8*i +: 8]));
        end
        ENC_B4D2: begin
          base32 = record[8 +: 32];
          for (int i = 0; i < 16; i++)
            value[32*i +: 32] = base32 + 32'(signed'(record[40 + 16*i +: 16]));
        end
        ENC_B2D1: begin
          base16 = record[8 +: 16];
          for (int i = 0; i < 32; i++)
            value[16*i +: 16] = base16 + 16'(signed'(record[24 + 8*i +: 8]));
        end
        default: value = record[8 +: 512];
      endcase
      return value;
    endfunction

    // true when every element minus the first fits a signed delta of delta_bits
    static function bit deltas_fit(line_t value, int width, int delta_bits);
      logic [63:0] base;
      logic [63:0] element;
      logic [63:0] diff;
      logic [63:0] mask;
      logic [63:0] low;
      logic [63:0] extended;
      mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
      base = value[63:0] & mask;
      for (int i = 0; i < 512 / width; i++) begin
        element = 64'(value >> (width * i)) & mask;
        diff = (element - base) & mask;
        low = diff & ((64'd1 << delta_bits) - 1);
        extended = low[delta_bits-1] ? (low | ~((64'd1 << delta_bits) - 1)) : low;
        if ((extended & mask) != diff)
          return 0;
      end
      return 1;
    endfunction

    static function record_t pack_base_delta(line_t value, logic [7:0] encoding, int width, int delta_bits);
      record_t record;
      logic [63:0] mask;
      logic [63:0] base;
      logic [63:0] element;
      record = '0;
      mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
      base = value[63:0] & mask;
      record[7:0] = encoding;
      for (int b = 0; b < width; b++)
        record[8 + b] = base[b];
      for (int i = 0; i < 512 / width; i++) begin
        element = (64'(value >> (width * i)) - base) & mask;
        for (int b = 0; b < delta_bits; b++)
          record[8 + width + delta_bits * i + b] = element[b];
      end
      return record;
    endfunction

    // smallest record that holds the line, first element as the base
    static function record_t encode_line(line_t value);
      record_t record;
      if (value == '0) begin
        record = '0;
        record[7:0] = ENC_ZERO;
        return record;
      end
      if (deltas_fit(value, 64, 8))
        return pack_base_delta(value, ENC_B8D1, 64, 8);
      if (deltas_fit(value, 32, 8))
        return pack_base_delta(value, ENC_B4D1, 32, 8);
      if (deltas_fit(value, 64, 16))
        return pack_base_delta(value, ENC_B8D2, 64, 16);
      if (deltas_fit(value, 16, 8))
        return pack_base_delta(value, ENC_B2D1, 16, 8);
      if (deltas_fit(value, 32, 16))
        return pack_base_delta(value, ENC_B4D2, 32, 16);
      record = '0;
      record[7:0] = ENC_ESCAPE;
      record[8 +: 512] = value;
      return record;
    endfunction

    // delta that favours the extremes of its range
    static function logic [15:0] rand_delta(int bits);
      logic [15:0] value;
      case (rand_below(6))
        0: value = 16'(1 << (bits - 1));
        1: value = 16'((1 << (bits - 1)) - 1);
        2: value = '1;
        3: value = '0;
        default: value = 16'(rand64());
      endcase
      return value & 16'((1 << bits) - 1);
    endfunction

    static function logic [63:0] rand_base(int width);
      logic [63:0] value;
      case (rand_below(4))
        0: value = '1;
        1: value = 64'h8000_0000_0000_0000 >> (64 - width);
        default: value = rand64();
      endcase
      if (width < 64)
        value &= (64'd1 << width) - 1;
      return value;
    endfunction

    // Random record of one encoding. Bytes past the record are filled with noise,
    // so a decompressor that reads beyond its record is caught.
    static function record_t make_record(logic [7:0] encoding);
      record_t record;
      int width;
      int delta_bits;
      for (int i = 0; i < 9; i++)
        record[64*i +: 64] = rand64();
      record[7:0] = encoding;
      width = 0;
      delta_bits = 0;
      case (encoding)
        ENC_ZERO: ;
        ENC_B8D1: begin width = 64; delta_bits = 8;  end
        ENC_B8D2: begin width = 64; delta_bits = 16; end
        ENC_B4D1: begin width = 32; delta_bits = 8;  end
        ENC_B4D2: begin width = 32; delta_bits = 16; end
        ENC_B2D1: begin width = 16; delta_bits = 8;  end
        default: ;
      endcase
      if (width != 0) begin
        logic [63:0] base;
        base = rand_base(width);
        for (int b = 0; b < width; b++)
          record[8 + b] = base[b];
        for (int i = 0; i < 512 / width; i++) begin
          logic [15:0] delta;
          delta = rand_delta(delta_bits);
          for (int b = 0; b < delta_bits; b++)
            record[8 + width + delta_bits * i + b] = delta[b];
        end
      end
      return record;
    endfunction

    // one encoding of each class, undefined codes last
    static function logic [7:0] class_encoding(int encoding_class);
      logic [7:0] choices [7];
      logic [7:0] odd_codes [6];
      choices = '{ENC_ZERO, ENC_B8D1, ENC_B8D2, ENC_B4D1, ENC_B4D2, ENC_B2D1, ENC_ESCAPE};
      odd_codes = '{8'h06, 8'h0E, 8'h10, 8'h7F, 8'h80, 8'hFF};
      if (encoding_class < 7)
        return choices[encoding_class];
      return odd_codes[rand_below(6)];
    endfunction

    // encodings whose record fits a slot
    static function logic [7:0] rand_encoding(int slot);
      logic [7:0] fitting [$];
      for (int e = 0; e < 7; e++)
        if (record_size(class_encoding(e)) <= slot)
          fitting.push_back(class_encoding(e));
      if (slot >= 65 && chance(15))
        return class_encoding(7);
      return fitting[rand_below(fitting.size())];
    endfunction

    // ------------------------------------------------------------------
    // known-answer records from the test-case file

    static record_t kat_record [$];
    static line_t   kat_line [$];

    static function int hex_value(string text, output logic [63:0] value);
      value = '0;
      if (text.len() == 0)
        return 0;
      for (int i = 0; i < text.len(); i++) begin
        byte c;
        logic [3:0] digit;
        c = text[i];
        if (c >= "0" && c <= "9")
          digit = 4'(c - "0");
        else if (c >= "a" && c <= "f")
          digit = 4'(c - "a" + 10);
        else if (c >= "A" && c <= "F")
          digit = 4'(c - "A" + 10);
        else if (c == "_")
          continue;
        else
          return 0;
        value = (value << 4) | 64'(digit);
      end
      return 1;
    endfunction

    // Lines of the file: "record B0 B1 ..." (bytes in order) and then
    // "expect W V0 V1 ..." (elements of W bits, element 0 first); '#' starts a comment.
    static function int load_kat(string path);
      int fd;
      string text;
      string word;
      int count;
      record_t record;
      int record_bytes;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail($sformatf("cannot open the known-answer file %s", path));
        return 0;
      end
      count = 0;
      record = '0;
      record_bytes = -1;
      while ($fgets(text, fd) != 0) begin
        string words [$];
        int start;
        words.delete();
        start = -1;
        for (int i = 0; i <= text.len(); i++) begin
          bit blank;
          blank = (i == text.len()) || text[i] == " " || text[i] == "\t" || text[i] == "\n" || text[i] == "\r";
          if (i < text.len() && text[i] == "#")
            break;
          if (!blank && start < 0)
            start = i;
          if (blank && start >= 0) begin
            words.push_back(text.substr(start, i - 1));
            start = -1;
          end
        end
        if (start >= 0)
          words.push_back(text.substr(start, text.len() - 1));
        if (words.size() == 0)
          continue;
        if (words[0] == "record") begin
          record = '0;
          record_bytes = 0;
          for (int i = 1; i < words.size(); i++) begin
            logic [63:0] value;
            if (!hex_value(words[i], value) || value > 255 || record_bytes >= 72) begin
              fail($sformatf("%s: bad record byte '%s'", path, words[i]));
              $fclose(fd);
              return 0;
            end
            record[8*record_bytes +: 8] = value[7:0];
            record_bytes++;
          end
        end else if (words[0] == "expect") begin
          int width;
          line_t value;
          width = 0;
          if (record_bytes < 1 || words.size() < 2 || $sscanf(words[1], "%d", width) != 1) begin
            fail($sformatf("%s: 'expect' without a record or width", path));
            $fclose(fd);
            return 0;
          end
          if (!(width == 16 || width == 32 || width == 64) || words.size() != 2 + 512 / width) begin
            fail($sformatf("%s: 'expect' needs 512/W elements of W = 16, 32 or 64 bits", path));
            $fclose(fd);
            return 0;
          end
          value = '0;
          for (int i = 0; i < 512 / width; i++) begin
            logic [63:0] element;
            if (!hex_value(words[2 + i], element)) begin
              fail($sformatf("%s: bad element '%s'", path, words[2 + i]));
              $fclose(fd);
              return 0;
            end
            value |= line_t'(element) << (width * i);
          end
          if (record_bytes < record_size(record[7:0])) begin
            fail($sformatf("%s: record of encoding %02h has %0d bytes, needs %0d", path,
                           record[7:0], record_bytes, record_size(record[7:0])));
            $fclose(fd);
            return 0;
          end
          kat_record.push_back(record);
          kat_line.push_back(value);
          count++;
          record_bytes = -1;
        end else begin
          fail($sformatf("%s: unknown line '%s'", path, words[0]));
          $fclose(fd);
          return 0;
        end
      end
      $fclose(fd);
      return count;
    endfunction

    // decoder against the hand-derived answers, encoder against the decoder
    static function void self_test_codec(int random_lines);
      int kat_count;
      kat_count = load_kat("tests/cases/decomp_kat.txt");
      if (kat_count < 10)
        fail($sformatf("known-answer file holds %0d cases, expected at least 10", kat_count));
      for (int i = 0; i < kat_record.size(); i++)
        if (decode_record(kat_record[i]) !== kat_line[i])
          fail($sformatf("reference decoder disagrees with known answer %0d (encoding %02h)", i, kat_record[i][7:0]));
      for (int i = 0; i < random_lines; i++) begin
        logic [7:0] encoding;
        record_t record;
        record_t again;
        line_t value;
        encoding = rand_encoding(72);
        record = make_record(encoding);
        // with the first delta zero the base is element 0, as the encoder takes it
        case (encoding)
          ENC_B8D1: record[72 +: 8] = '0;
          ENC_B8D2: record[72 +: 16] = '0;
          ENC_B4D1: record[40 +: 8] = '0;
          ENC_B4D2: record[40 +: 16] = '0;
          ENC_B2D1: record[24 +: 8] = '0;
          default: ;
        endcase
        value = decode_record(record);
        again = encode_line(value);
        if (record_size(again[7:0]) > record_size(encoding))
          fail($sformatf("encoder chose %02h (%0d B) for a line that fits %02h", again[7:0],
                         record_size(again[7:0]), encoding));
        if (decode_record(again) !== value)
          fail($sformatf("encode then decode changed a line of encoding %02h", encoding));
      end
      info($sformatf("codec self-test: %0d known answers, %0d random lines", kat_count, random_lines));
    endfunction

    // ------------------------------------------------------------------
    // pages and the reference contents of every line

    static page_info_t pages [page_t];
    static logic [7:0] line_encoding [logic [43:0]];
    static int         encoding_reads [16][8] = '{default: '{default: 0}};
    static line_t      ref_line [logic [43:0]];
    static bit         expect_fill [page_t];
    static int         fill_count [page_t];

    static function record_t read_record(page_t page, int line);
      logic [63:0] offset;
      logic [61:0] addr;
      logic [1023:0] pair;
      int channel;
      logic [3:0] code;
      code = pages[page].code;
      channel = slice_of(page);
      offset = record_offset(page, line, code);
      addr = comp_base[channel] + offset[61:6];
      pair = {dram_read(channel, addr + 1), dram_read(channel, addr)};
      return record_t'(pair >> (8 * int'(offset[5:0])));
    endfunction

    static function line_t dram_line_value(page_t page, int line, bit raw);
      if (raw)
        return dram_read(slice_of(page), raw_addr(page, line));
      return decode_record(read_record(page, line));
    endfunction

    // The compressed image holds a record for every line, also for lines that start
    // raw, so a READ that takes the wrong copy returns wrong data.
    static function void setup_page(page_t page, logic [3:0] code, int raw_percent, bit use_kat = 0,
                                    bit every_encoding = 0);
      byte unsigned region [4608];
      logic [63:0] vector;
      int slot;
      int channel;
      int kat_next;
      line_t meta;
      channel = slice_of(page);
      slot = slot_bytes(code);
      vector = '0;
      for (int i = 0; i < 4608; i++)
        region[i] = 8'(rand64());
      kat_next = 0;
      for (int line = 0; line < 64; line++) begin
        record_t record;
        logic [7:0] encoding;
        bit chosen;
        // Lines 0 to 7 hold one record of each class that fits the slot, left compressed,
        // so that reading every line of the page reads every class.
        chosen = 0;
        if (every_encoding && line < 8) begin
          encoding = class_encoding(line);
          chosen = record_size(encoding) <= slot;
        end
        if (!chosen)
          encoding = rand_encoding(slot);
        record = make_record(encoding);
        // half the records come from the encoder, which may find a smaller one
        if (!chosen && chance(50)) begin
          record_t encoded;
          encoded = encode_line(decode_record(record));
          if (record_size(encoded[7:0]) <= slot) begin
            for (int b = record_size(encoded[7:0]); b < 72; b++)
              encoded[8*b +: 8] = 8'(rand64());
            record = encoded;
          end
        end
        if (use_kat) begin
          while (kat_next < kat_record.size() && record_size(kat_record[kat_next][7:0]) > slot)
            kat_next++;
          if (kat_next < kat_record.size()) begin
            record = kat_record[kat_next];
            for (int b = record_size(record[7:0]); b < 72; b++)
              record[8*b +: 8] = 8'(rand64());
            kat_next++;
          end
        end
        for (int b = 0; b < record_size(record[7:0]); b++)
          region[line * slot + b] = record[8*b +: 8];
        line_encoding[{page, 6'(line)}] = record[7:0];
        vector[line] = !use_kat && !chosen && chance(raw_percent);
      end
      for (int l = 0; l < 72; l++) begin
        line_t value;
        for (int b = 0; b < 64; b++)
          value[8*b +: 8] = region[64*l + b];
        dram_write(channel, comp_base[channel] + 62'(local_of(page)) * 62'd72 + 62'(l), value);
      end
      for (int line = 0; line < 64; line++)
        if (vector[line])
          dram_write(channel, raw_addr(page, line), rand_line());
      meta = '0;
      meta[63:0] = vector;
      meta[67:64] = code;
      dram_write(channel, meta_addr(page), meta);
      pages[page] = '{code: code, init_vector: vector, wrote: '0, promoted: '0};
      for (int line = 0; line < 64; line++)
        ref_line[{page, 6'(line)}] = dram_line_value(page, line, vector[line]);
    endfunction

    // After a core reset the cached vectors are gone, so every line is what DRAM holds.
    static function void rebuild_from_dram();
      foreach (pages[page]) begin
        line_t meta;
        meta = dram_read(slice_of(page), meta_addr(page));
        pages[page].init_vector = meta[63:0];
        pages[page].wrote = '0;
        pages[page].promoted = '0;
        for (int line = 0; line < 64; line++)
          ref_line[{page, 6'(line)}] = dram_line_value(page, line, meta[line]);
        expect_fill[page] = 1;
      end
    endfunction

    // Quiesced image check: metadata format and vector, raw frame and records.
    static function void check_images(string when);
      int bad;
      bad = 0;
      foreach (pages[page]) begin
        line_t meta;
        logic [63:0] vector;
        logic [63:0] must;
        logic [63:0] may;
        meta = dram_read(slice_of(page), meta_addr(page));
        vector = meta[63:0];
        must = pages[page].init_vector | pages[page].wrote;
        may = must | pages[page].promoted;
        if (meta[511:68] != '0 || meta[67:64] != pages[page].code) begin
          fail($sformatf("%s: metadata of page %h has slot code %0d and upper bits %s, expected code %0d and zeros",
                         when, page, meta[67:64], choose(meta[511:68] == '0, "zero", "set"), pages[page].code));
          bad++;
        end
        if ((must & ~vector) != '0) begin
          fail($sformatf("%s: page %h metadata vector %h lacks written lines %h", when, page, vector, must & ~vector));
          bad++;
        end
        if ((vector & ~may) != '0) begin
          fail($sformatf("%s: page %h metadata vector %h sets lines %h that no WRITE or promotion touched",
                         when, page, vector, vector & ~may));
          bad++;
        end
        for (int line = 0; line < 64; line++) begin
          line_t seen;
          seen = dram_line_value(page, line, vector[line]);
          if (seen !== ref_line[{page, 6'(line)}]) begin
            fail($sformatf("%s: page %h line %0d (%s copy) in DRAM differs from the reference",
                           when, page, line, choose(vector[line], "raw", "compressed")));
            bad++;
          end
        end
        pages[page].init_vector = vector;
        pages[page].wrote = '0;
        pages[page].promoted = '0;
        if (bad > 4)
          break;
      end
      info($sformatf("%s: DRAM images of %0d pages checked", when, pages.num()));
    endfunction

    // ------------------------------------------------------------------
    // host requests and read expectations

    static host_req_t      req_queue [$];
    static pending_write_t pending_writes [$];
    static expected_read_t expected [int];
    static int             slice_order [4][$];
    static int             next_tag = 0;
    static bit             quiet_channels = 0;

    static longint unsigned requests_issued = 0;
    static longint unsigned lines_checked = 0;
    static longint unsigned last_progress = 0;

    // edge at which the engine took the last request, for the latency probes
    static longint unsigned last_edge0 = 0;

    // edges of the requests taken while commands are logged, per slice
    static longint unsigned request_log [4][$];

    static function void push_request(logic [1:0] op, page_t page, int line, int gap = 1);
      host_req_t request;
      if (!pages.exists(page))
        fail($sformatf("test error: page %h was never set up", page));
      request.op = op;
      request.page = page;
      request.line = 6'(line);
      request.data = (op == OP_WRITE) ? rand_line() : '0;
      request.gap = gap;
      if (req_queue.size() == 0 && expected.num() == 0)
        last_progress = cycle;
      req_queue.push_back(request);
    endfunction

    static function int allocate_tag();
      for (int tries = 0; tries < 1024; tries++) begin
        int tag;
        tag = next_tag;
        next_tag = (next_tag + 1) % 1024;
        if (!expected.exists(tag))
          return tag;
      end
      fail("no free request tag");
      return 0;
    endfunction

    // The reference takes effect in host request order, at the edge the engine
    // samples the request.
    static function void issue_request(host_req_t request, int tag, longint unsigned edge0);
      int slice;
      logic [43:0] key;
      slice = slice_of(request.page);
      key = {request.page, request.line};
      quiet_channels = 0;
      requests_issued++;
      last_progress = cycle;
      last_edge0 = edge0;
      if (log_commands)
        request_log[slice].push_back(edge0);
      if (request.op == OP_WRITE) begin
        pending_writes.push_back('{key: key, data: request.data});
        ref_line[key] = request.data;
        pages[request.page].wrote[request.line] = 1;
      end else begin
        expected_read_t entry;
        page_info_t info;
        info = pages[request.page];
        if ((((info.init_vector | info.wrote | info.promoted) >> request.line) & 64'd1) == 0)
          encoding_reads[info.code][encoding_class(line_encoding[key])]++;
        if (request.op == OP_READ_PROMOTE)
          pages[request.page].promoted[request.line] = 1;
        entry.slice = slice;
        entry.page = request.page;
        entry.line = request.line;
        entry.op = request.op;
        entry.data = ref_line[key];
        entry.edge0 = edge0;
        expected[tag] = entry;
        slice_order[slice].push_back(tag);
      end
    endfunction

    static function void complete_read(int tag, line_t data);
      expected_read_t entry;
      int slice;
      if (!expected.exists(tag)) begin
        fail($sformatf("host received a line with tag %0d, which no outstanding READ carries", tag));
        return;
      end
      entry = expected[tag];
      slice = entry.slice;
      if (slice_order[slice].size() == 0)
        fail($sformatf("slice %0d returned tag %0d with no READ outstanding", slice, tag));
      else if (slice_order[slice][0] != tag)
        fail($sformatf("slice %0d returned tag %0d before tag %0d, against request order within a slice",
                       slice, tag, slice_order[slice][0]));
      for (int i = 0; i < slice_order[slice].size(); i++)
        if (slice_order[slice][i] == tag) begin
          slice_order[slice].delete(i);
          break;
        end
      if (data !== entry.data) begin
        int word;
        string what;
        word = 0;
        for (int i = 0; i < 16; i++)
          if (data[32*i +: 32] !== entry.data[32*i +: 32]) begin
            word = i;
            break;
          end
        what = choose(entry.op == OP_READ_PROMOTE, "READ_PROMOTE", "READ");
        fail($sformatf("%s of page %h line %0d (slice %0d, tag %0d) returned wrong data: bytes %0d..%0d are %h, expected %h",
                       what, entry.page, entry.line, slice, tag,
                       4 * word, 4 * word + 3, data[32*word +: 32], entry.data[32*word +: 32]));
      end
      expected.delete(tag);
      lines_checked++;
      last_progress = cycle;
    endfunction

    static function void report_outstanding();
      int shown;
      shown = 0;
      foreach (expected[tag]) begin
        info($sformatf("outstanding: tag %0d slice %0d page %h line %0d issued at edge %0d",
                       tag, expected[tag].slice, expected[tag].page, expected[tag].line, expected[tag].edge0));
        shown++;
        if (shown >= 6)
          break;
      end
    endfunction

    // Host write lines of each slice that are sent and not yet in DRAM. This bounds
    // the lines that the slice holds from above, as it also counts those in the spine.
    static int write_lines_held [4] = '{default: 0};
    static int write_lines_peak = 0;

    static function void write_line_sent(int slice);
      write_lines_held[slice]++;
      if (write_lines_held[slice] > write_lines_peak)
        write_lines_peak = write_lines_held[slice];
    endfunction

    static function void drop_outstanding();
      expected.delete();
      pending_writes.delete();
      write_lines_held = '{default: 0};
      for (int s = 0; s < 4; s++)
        slice_order[s].delete();
    endfunction

    // ------------------------------------------------------------------
    // host and memory-controller settings

    static int  host_read_buffer = 16;
    static int  host_read_drain = 0;
    static bit  host_hold_read_credit = 0;
    static int  host_write_lag = 0;
    static int  host_write_gap_percent = 0;
    static bit  enable_started = 0;
    static int  host_write_queue_size = 0;

    static int  mem_latency [4] = '{24, 24, 24, 24};
    static int  mem_jitter = 4;
    static int  mem_cmd_ready_percent [4] = '{100, 100, 100, 100};
    static int  mem_wdata_ready_percent [4] = '{100, 100, 100, 100};
    static int  mem_rdata_valid_percent [4] = '{100, 100, 100, 100};
    static bit  mem_hold_cmd_ready [4] = '{0, 0, 0, 0};
    static bit  mem_hold_wdata_ready [4] = '{0, 0, 0, 0};
    static int  mem_queue_depth = 16;
    static bit  mem_read_bypass = 0;
    static bit  mem_busy [4] = '{0, 0, 0, 0};

    // Edges for which a controller's channel logic still runs after rst_n falls. A
    // controller built like the slice, with a register behind its reset synchronizer,
    // runs for one.
    static int  mem_reset_lag = 0;

    // read beats a channel may still return (-1: no limit)
    static int  mem_rdata_budget [4] = '{-1, -1, -1, -1};

    // channel command log for the latency probes
    static bit           log_commands = 0;
    static command_log_t command_log [4][$];

    // raw writes accepted, for the mid-traffic flush check
    static raw_write_t raw_write_log [$];

    static function void set_backpressure(int cmd_percent, int wdata_percent, int rdata_percent);
      for (int s = 0; s < 4; s++) begin
        mem_cmd_ready_percent[s] = cmd_percent;
        mem_wdata_ready_percent[s] = wdata_percent;
        mem_rdata_valid_percent[s] = rdata_percent;
      end
    endfunction

    static function void set_latency(int latency);
      for (int s = 0; s < 4; s++)
        mem_latency[s] = latency;
    endfunction

    // ------------------------------------------------------------------
    // channel address decode and checks

    static function region_t decode_addr(int channel, logic [61:0] addr, output page_t page, output int line);
      logic [61:0] offset;
      page = '0;
      line = 0;
      offset = addr - raw_base[channel];
      if (offset < (62'd1 << 42)) begin
        page = page_of(channel, offset[41:6]);
        line = int'(offset[5:0]);
        return REGION_RAW;
      end
      offset = addr - meta_base[channel];
      if (offset < (62'd1 << 36)) begin
        page = page_of(channel, offset[35:0]);
        return REGION_META;
      end
      offset = addr - comp_base[channel];
      if (offset < 62'd72 * (62'd1 << 36)) begin
        page = page_of(channel, 36'(offset / 62'd72));
        line = int'(offset % 62'd72);
        return REGION_COMP;
      end
      return REGION_NONE;
    endfunction

    static function string op_name(logic [1:0] op);
      case (op)
        CH_READ1: return "READ1";
        CH_READ2: return "READ2";
        CH_WRITE: return "WRITE";
        default:  return "op3";
      endcase
    endfunction

    // every command must address a region of a page that belongs to this channel
    static function void check_command(int channel, logic [1:0] op, logic [61:0] addr);
      page_t page;
      int line;
      region_t region;
      string what;
      what = $sformatf("channel %0d %s at %h", channel, op_name(op), addr);
      if (quiet_channels)
        fail($sformatf("%s after FLUSH_DONE with no host request since", what));
      if (op == 2'd3) begin
        fail($sformatf("%s: undefined command op", what));
        return;
      end
      region = decode_addr(channel, addr, page, line);
      if (region == REGION_NONE) begin
        fail($sformatf("%s is outside the raw, compressed and metadata regions", what));
        return;
      end
      if (!pages.exists(page)) begin
        fail($sformatf("%s addresses page %h, which the host never used (wrong slice or address)", what, page));
        return;
      end
      case (region)
        REGION_RAW: begin
          if (op == CH_READ2)
            fail($sformatf("%s: two-line read of the raw frame", what));
          if (expect_fill.exists(page) && expect_fill[page])
            fail($sformatf("%s: raw access to page %h before its metadata fill (cache must be empty)", what, page));
        end
        REGION_COMP: begin
          bit found;
          logic [3:0] code;
          if (op == CH_WRITE)
            fail($sformatf("%s: write into the compressed image", what));
          code = pages[page].code;
          found = 0;
          for (int l = 0; l < 64; l++)
            if (((l * slot_bytes(code)) >> 6) == line && record_two(page, l, code) == (op == CH_READ2))
              found = 1;
          if (!found)
            fail($sformatf("%s: no record of page %h (slot %0d B) starts in that line with that size",
                           what, page, slot_bytes(code)));
          if (expect_fill.exists(page) && expect_fill[page])
            fail($sformatf("%s: record read of page %h before its metadata fill (cache must be empty)", what, page));
        end
        REGION_META: begin
          if (op == CH_READ2)
            fail($sformatf("%s: two-line read of metadata", what));
          if (op == CH_READ1) begin
            if (fill_count.exists(page))
              fill_count[page]++;
            else
              fill_count[page] = 1;
            expect_fill[page] = 0;
          end
        end
        default: ;
      endcase
    endfunction

    // A metadata line only gains bits, keeps its slot code, and names as raw only
    // lines whose raw copy reached DRAM before it.
    static function void apply_write(int channel, logic [61:0] addr, line_t value, longint unsigned accept);
      page_t page;
      int line;
      region_t region;
      region = decode_addr(channel, addr, page, line);
      if (region == REGION_RAW) begin
        bit matched;
        matched = 0;
        // a raw line carries a WRITE's data or, for a promotion, the decompressed record
        for (int i = 0; i < pending_writes.size(); i++)
          if (pending_writes[i].key == {page, 6'(line)} && pending_writes[i].data == value) begin
            pending_writes.delete(i);
            write_lines_held[channel]--;
            matched = 1;
            break;
          end
        if (!matched && pages.exists(page) && value !== decode_record(read_record(page, line)))
          fail($sformatf("raw write of page %h line %0d carries data of no WRITE and no promotion", page, line));
        raw_written[dram_key(channel, addr)] = 1;
        raw_write_log.push_back('{accept: accept, page: page, line: 6'(line)});
      end else if (region == REGION_META && pages.exists(page)) begin
        line_t old;
        logic [63:0] gained;
        old = dram_read(channel, addr);
        if (value[511:68] != '0 || value[67:64] != pages[page].code)
          fail($sformatf("metadata write of page %h: slot code %0d, upper bits %s; expected code %0d and zeros",
                         page, value[67:64], choose(value[511:68] == '0, "zero", "set"), pages[page].code));
        if ((old[63:0] & ~value[63:0]) != '0)
          fail($sformatf("metadata write of page %h clears lines %h", page, old[63:0] & ~value[63:0]));
        gained = value[63:0] & ~old[63:0];
        if ((gained & ~(pages[page].wrote | pages[page].promoted | pages[page].init_vector)) != '0)
          fail($sformatf("metadata write of page %h sets lines %h that no WRITE or promotion touched",
                         page, gained & ~(pages[page].wrote | pages[page].promoted | pages[page].init_vector)));
        for (int l = 0; l < 64; l++)
          if (gained[l] && !raw_written.exists(dram_key(channel, raw_addr(page, l))))
            fail($sformatf("metadata write of page %h marks line %0d raw before its raw line was written", page, l));
      end
      dram_write(channel, addr, value);
    endfunction

    // After a flush that started at flush_start, every raw write accepted before it
    // must be recorded in the metadata.
    static function void check_flushed_writes(longint unsigned flush_start);
      int checked;
      checked = 0;
      foreach (raw_write_log[i]) begin
        raw_write_t entry;
        line_t meta;
        entry = raw_write_log[i];
        if (entry.accept >= flush_start)
          continue;
        meta = dram_read(slice_of(entry.page), meta_addr(entry.page));
        if (!meta[entry.line]) begin
          fail($sformatf("FLUSH_DONE read 1, but the raw write of page %h line %0d (cycle %0d) is not in the metadata",
                         entry.page, entry.line, entry.accept));
          break;
        end
        checked++;
      end
      info($sformatf("flush: %0d raw writes accepted before the flush are in the metadata", checked));
    endfunction

    // ------------------------------------------------------------------
    // pages and lines for the tests

    static bit index_taken [4][256] = '{default: '{default: 1'b0}};

    static function logic [3:0] random_code();
      int pick;
      pick = int'(rand_below(20));
      if (pick < 18)
        return 4'(pick % 9);
      return 4'(9 + rand_below(7));
    endfunction

    static function page_t new_page(int slice, int index = -1, int code = -1, int raw_percent = 25,
                                    bit every_encoding = 0);
      page_t page;
      int tries;
      tries = 0;
      if (index < 0) begin
        index = int'(rand_below(256));
        while (index_taken[slice][index] && tries < 2000) begin
          index = int'(rand_below(256));
          tries++;
        end
      end
      index_taken[slice][index] = 1;
      page = make_page(slice, index, 28'(rand64()));
      while (pages.exists(page))
        page = make_page(slice, index, 28'(rand64()));
      setup_page(page, code < 0 ? random_code() : 4'(code), raw_percent, 0, every_encoding);
      return page;
    endfunction

    // another page at the same slice and index
    static function page_t sibling_of(page_t page, int code = -1, int raw_percent = 25);
      return new_page(slice_of(page), index_of(page), code, raw_percent);
    endfunction

    // kind 0 any line, 1 a raw line, 2 a line still compressed and never promoted
    static function int pick_line(page_t page, int kind);
      logic [63:0] raw;
      logic [63:0] touched;
      int line;
      raw = pages[page].init_vector | pages[page].wrote;
      touched = raw | pages[page].promoted;
      for (int tries = 0; tries < 64; tries++) begin
        line = int'(rand_below(64));
        if (kind == 0 || (kind == 1 && raw[line]) || (kind == 2 && !touched[line]))
          return line;
      end
      for (line = 0; line < 64; line++)
        if (kind == 0 || (kind == 1 && raw[line]) || (kind == 2 && !touched[line]))
          return line;
      return -1;
    endfunction

  endclass

endpackage
