// ============================================================================
// pwc_ref_pkg.sv  Reference model of the coalescer and its slice
// ============================================================================

package pwc_ref_pkg;

  // --------------------------------------------------------------------------
  // Types and codes
  // --------------------------------------------------------------------------

  typedef bit [127:0]  beat_t;
  typedef bit [15:0]   mask_t;
  typedef bit [2047:0] block_t;
  typedef bit [63:0]   line_t;

  localparam int CODE_RAW    = 0;
  localparam int CODE_DELTA1 = 1;
  localparam int CODE_DELTA3 = 2;

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_FLAT   = 1;
  localparam int STYLE_RANGE1 = 2;
  localparam int STYLE_RANGE7 = 3;

  // Encoder, decoder and data patterns, as static methods so that simulators
  // keep one copy of each
  class pwc_ref;

    static function int code_beats(int code);
      case (code)
        CODE_RAW:    return 16;
        CODE_DELTA1: return 4;
        CODE_DELTA3: return 8;
        default:     return 0;
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Beat and block access
    // --------------------------------------------------------------------------

    static function beat_t get_beat(block_t blk, int index);
      return blk[128*index +: 128];
    endfunction

    static function block_t set_beat(block_t blk, int index, beat_t value);
      blk[128*index +: 128] = value;
      return blk;
    endfunction

    static function beat_t merge_beat(beat_t old_beat, beat_t data, mask_t mask);
      beat_t result;
      result = old_beat;
      for (int lane = 0; lane < 16; lane++)
        if (mask[lane])
          result[8*lane +: 8] = data[8*lane +: 8];
      return result;
    endfunction

    // Channel c of pixel p is byte 4p + c of the block
    static function bit [7:0] channel_value(block_t blk, int pixel, int channel);
      return blk[8*(4*pixel + channel) +: 8];
    endfunction

    static function string first_difference(block_t expected, block_t seen);
      for (int index = 0; index < 16; index++) begin
        if (get_beat(expected, index) != get_beat(seen, index))
          return $sformatf("beat %0d expected %h seen %h", index,
                           get_beat(expected, index), get_beat(seen, index));
      end
      return "no difference";
    endfunction

    // --------------------------------------------------------------------------
    // Data patterns
    // --------------------------------------------------------------------------

    static function bit [31:0] mix32(bit [31:0] value);
      value = value ^ (value >> 16);
      value = value * 32'h7feb352d;
      value = value ^ (value >> 15);
      value = value * 32'h846ca68b;
      value = value ^ (value >> 16);
      return value;
    endfunction

    // Pixels around a base colour, so that the style sets the channel range
    static function block_t make_block(bit [31:0] base_seed, bit [31:0] noise_seed, int style);
      block_t    blk;
      bit [31:0] base;
      bit [31:0] noise;
      bit [7:0]  base_channel;
      base = mix32(base_seed ^ 32'h9e3779b9);
      for (int index = 0; index < 256; index++) begin
        noise        = mix32(noise_seed * 32'd257 + index);
        base_channel = base[8*(index % 4) +: 8];
        case (style)
          STYLE_FLAT:   blk[8*index +: 8] = base_channel;
          STYLE_RANGE1: blk[8*index +: 8] = {base_channel[7:1], noise[0]};
          STYLE_RANGE7: blk[8*index +: 8] = {base_channel[7:3], noise[2:0]};
          default:      blk[8*index +: 8] = noise[7:0];
        endcase
      end
      return blk;
    endfunction

    static function block_t initial_block(int unsigned addr);
      return make_block(addr, addr ^ 32'h00c0ffee, mix32(addr ^ 32'h51ce) % 4);
    endfunction

    static function line_t initial_line(int unsigned line);
      return {mix32(line ^ 32'h1111), mix32(line ^ 32'h2222)};
    endfunction

    // --------------------------------------------------------------------------
    // Encoder and decoder
    // --------------------------------------------------------------------------

    static function int block_range(block_t blk, output bit [7:0] minimum [4]);
      bit [7:0] maximum [4];
      bit [7:0] value;
      int       range;
      for (int channel = 0; channel < 4; channel++) begin
        minimum[channel] = 8'hff;
        maximum[channel] = 8'h00;
      end
      for (int pixel = 0; pixel < 64; pixel++) begin
        for (int channel = 0; channel < 4; channel++) begin
          value = channel_value(blk, pixel, channel);
          if (value < minimum[channel])
            minimum[channel] = value;
          if (value > maximum[channel])
            maximum[channel] = value;
        end
      end
      range = 0;
      for (int channel = 0; channel < 4; channel++)
        if (int'(maximum[channel]) - int'(minimum[channel]) > range)
          range = int'(maximum[channel]) - int'(minimum[channel]);
      return range;
    endfunction

    static function int choose_code(block_t blk, bit compress_en);
      bit [7:0] minimum [4];
      int       range;
      range = block_range(blk, minimum);
      if (!compress_en || range > 7)
        return CODE_RAW;
      if (range <= 1)
        return CODE_DELTA1;
      return CODE_DELTA3;
    endfunction

    // The stream of a packed code starts at bit 0 of packet beat 0; unused bits are zero
    static function block_t encode(block_t blk, int code);
      block_t   stream;
      bit [7:0] minimum [4];
      int       width;
      int       range;
      int       delta;
      if (code == CODE_RAW)
        return blk;
      width  = (code == CODE_DELTA1) ? 1 : 3;
      range  = block_range(blk, minimum);
      stream = '0;
      for (int channel = 0; channel < 4; channel++)
        stream[8*channel +: 8] = minimum[channel];
      for (int pixel = 0; pixel < 64; pixel++) begin
        for (int channel = 0; channel < 4; channel++) begin
          delta = int'(channel_value(blk, pixel, channel)) - int'(minimum[channel]);
          for (int bit_index = 0; bit_index < width; bit_index++)
            stream[32 + (4*pixel + channel)*width + bit_index] = delta[bit_index];
        end
      end
      return stream;
    endfunction

    // Returns 0 when a decoded channel value leaves 0 to 255
    static function bit decode(int code, block_t stream, output block_t blk);
      int width;
      int delta;
      int value;
      blk = '0;
      if (code == CODE_RAW) begin
        blk = stream;
        return 1;
      end
      width = (code == CODE_DELTA1) ? 1 : 3;
      for (int pixel = 0; pixel < 64; pixel++) begin
        for (int channel = 0; channel < 4; channel++) begin
          delta = 0;
          for (int bit_index = 0; bit_index < width; bit_index++)
            delta[bit_index] = stream[32 + (4*pixel + channel)*width + bit_index];
          value = int'(stream[8*channel +: 8]) + delta;
          if (value > 255)
            return 0;
          blk[8*(4*pixel + channel) +: 8] = value[7:0];
        end
      end
      return 1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Metadata cache
  // --------------------------------------------------------------------------

  // Outcome of one code update: hit, or the way taken and the line it evicts
  typedef struct {
    bit          hit;
    int          way;
    bit          evicts;
    int unsigned victim;
  } meta_outcome_t;

  class meta_cache_model;
    bit          valid [256][4];
    int unsigned tag   [256][4];
    bit [2:0]    tree  [256];

    function void clear();
      for (int set = 0; set < 256; set++) begin
        tree[set] = 3'b000;
        for (int way = 0; way < 4; way++)
          valid[set][way] = 0;
      end
    endfunction

    function new();
      clear();
    endfunction

    // Bit 0 names the pair the victim comes from, bit 1 the way in pair 0, bit 2 in pair 1
    static function int tree_victim(bit [2:0] bits);
      return bits[0] ? 2 + bits[2] : bits[1];
    endfunction

    static function bit [2:0] tree_touch(bit [2:0] bits, int way);
      bit [1:0] index;
      index   = way[1:0];
      bits[0] = !index[1];
      if (index[1])
        bits[2] = !index[0];
      else
        bits[1] = !index[0];
      return bits;
    endfunction

    // Line address is block address bits 26:4, the set its low eight bits
    function meta_outcome_t update(int unsigned line);
      meta_outcome_t outcome;
      int            set;
      set            = line % 256;
      outcome.hit    = 0;
      outcome.way    = -1;
      outcome.evicts = 0;
      outcome.victim = 0;
      for (int way = 0; way < 4 && outcome.way < 0; way++)
        if (valid[set][way] && tag[set][way] == line / 256) begin
          outcome.hit = 1;
          outcome.way = way;
        end
      for (int way = 0; way < 4 && outcome.way < 0; way++)
        if (!valid[set][way])
          outcome.way = way;
      if (outcome.way < 0) begin
        outcome.way    = tree_victim(tree[set]);
        outcome.evicts = 1;
        outcome.victim = tag[set][outcome.way] * 256 + set;
      end
      valid[set][outcome.way] = 1;
      tag[set][outcome.way]   = line / 256;
      tree[set]               = tree_touch(tree[set], outcome.way);
      return outcome;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Accepted history of one block
  // --------------------------------------------------------------------------

  // history[0] is the image at version 'retired', which memory holds
  class block_record;
    int unsigned version;
    int unsigned retired;
    bit          unsure;
    block_t      history [$];
    int          packet_code    [$];
    int unsigned packet_retired [$];
  endclass

  class flush_point;
    int unsigned version [int unsigned];
    int unsigned retired [int unsigned];
    int unsigned packets [int unsigned];
    longint      cycle;
  endclass

  // --------------------------------------------------------------------------
  // Slice memory, golden image and metadata
  // --------------------------------------------------------------------------

  class pwc_model;
    block_t      memory      [int unsigned];
    line_t       meta_memory [int unsigned];
    line_t       meta_base   [int unsigned];
    block_record blocks      [int unsigned];

    function block_t memory_block(int unsigned addr);
      if (!memory.exists(addr))
        memory[addr] = pwc_ref::initial_block(addr);
      return memory[addr];
    endfunction

    function line_t memory_line(int unsigned line);
      if (!meta_memory.exists(line))
        meta_memory[line] = pwc_ref::initial_line(line);
      return meta_memory[line];
    endfunction

    function bit [3:0] base_code(int unsigned addr);
      line_t line;
      if (meta_base.exists(addr >> 4))
        line = meta_base[addr >> 4];
      else
        line = pwc_ref::initial_line(addr >> 4);
      return line[4*(addr % 16) +: 4];
    endfunction

    function block_record record(int unsigned addr);
      block_record entry;
      if (!blocks.exists(addr)) begin
        entry = new();
        entry.history.push_back(memory_block(addr));
        blocks[addr] = entry;
      end
      return blocks[addr];
    endfunction

    function block_t golden(int unsigned addr);
      block_record entry;
      entry = record(addr);
      return entry.history[entry.history.size() - 1];
    endfunction

    function int unsigned version_of(int unsigned addr);
      if (!blocks.exists(addr))
        return 0;
      return blocks[addr].version;
    endfunction

    function int unsigned retired_of(int unsigned addr);
      if (!blocks.exists(addr))
        return 0;
      return blocks[addr].retired;
    endfunction

    // Some accepted beat of the block is certainly not in memory
    function bit must_hit(int unsigned addr);
      if (!blocks.exists(addr))
        return 0;
      return blocks[addr].version > blocks[addr].retired;
    endfunction

    // Every accepted beat of the block is certainly in memory
    function bit must_miss(int unsigned addr);
      if (!blocks.exists(addr))
        return 1;
      return blocks[addr].version == blocks[addr].retired && !blocks[addr].unsure;
    endfunction

    // Returns 1 when the beat changed the golden image
    function bit apply_beat(bit [30:0] addr, beat_t data, mask_t mask);
      block_record entry;
      block_t      image;
      int          index;
      entry = record(addr[30:4]);
      index = addr[3:0];
      image = entry.history[entry.history.size() - 1];
      image = pwc_ref::set_beat(image, index, pwc_ref::merge_beat(pwc_ref::get_beat(image, index), data, mask));
      entry.history.push_back(image);
      entry.version++;
      if (image == entry.history[entry.history.size() - 2]) begin
        entry.unsure = 1;
        return 0;
      end
      return 1;
    endfunction

    // A block packet ended; returns an empty string when it is correct
    function string take_packet(int unsigned addr, int code, block_t stream, int beats,
                                bit allow_off, bit allow_on);
      block_record entry;
      block_t      decoded;
      block_t      expected_stream;
      int          expected_code;
      bit          code_ok;
      bit [7:0]    minimum [4];
      int          range;
      int          found;
      string       message;

      message = "";
      if (pwc_ref::code_beats(code) == 0)
        return $sformatf("block %h has undefined code %0d", addr, code);
      if (beats != pwc_ref::code_beats(code))
        return $sformatf("block %h code %0d packet of %0d beats, expected %0d",
                         addr, code, beats, pwc_ref::code_beats(code));
      if (!pwc_ref::decode(code, stream, decoded))
        return $sformatf("block %h code %0d decodes past 255", addr, code);

      // Minimum code and COMPRESS_EN
      range   = pwc_ref::block_range(decoded, minimum);
      code_ok = 0;
      if (allow_off && pwc_ref::choose_code(decoded, 0) == code)
        code_ok = 1;
      if (allow_on && pwc_ref::choose_code(decoded, 1) == code)
        code_ok = 1;
      if (!code_ok) begin
        expected_code = pwc_ref::choose_code(decoded, allow_on);
        message = $sformatf("block %h code %0d, expected %0d (range %0d, COMPRESS_EN %0d)",
                            addr, code, expected_code, range, allow_on);
      end

      // Bit-exact against the re-encoded block
      expected_stream = pwc_ref::encode(decoded, code);
      for (int index = 0; index < beats; index++) begin
        if (pwc_ref::get_beat(expected_stream, index) != pwc_ref::get_beat(stream, index) && message == "")
          message = $sformatf("block %h code %0d packet beat %0d is %h, re-encoding gives %h",
                              addr, code, index, pwc_ref::get_beat(stream, index),
                              pwc_ref::get_beat(expected_stream, index));
      end

      // Which accepted state the packet carries
      entry = record(addr);
      if (entry.version == entry.retired && !entry.unsure && message == "")
        message = $sformatf("block %h written back with nothing pending", addr);
      found = -1;
      for (int index = entry.history.size() - 1; index >= 0; index--) begin
        if (entry.history[index] == decoded) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        if (message == "")
          message = $sformatf("block %h packet matches no accepted state: against latest %s",
                              addr, pwc_ref::first_difference(entry.history[entry.history.size() - 1], decoded));
        found = entry.history.size() - 1;
        entry.history[found] = decoded;
      end
      for (int index = 0; index < found; index++)
        void'(entry.history.pop_front());
      entry.retired += found;
      memory[addr] = decoded;
      entry.packet_code.push_back(code);
      entry.packet_retired.push_back(entry.retired);
      return message;
    endfunction

    // A metadata line was written back
    function string take_line(int unsigned line, line_t data);
      int unsigned addr;
      bit [3:0]    value;
      string       message;
      message = "";
      for (int slot = 0; slot < 16; slot++) begin
        addr  = line * 16 + slot;
        value = data[4*slot +: 4];
        if (blocks.exists(addr) && blocks[addr].packet_code.size() > 0) begin
          if (value > 2 && value != base_code(addr) && message == "")
            message = $sformatf("line %h slot %0d holds code %0d", line, slot, value);
        end else if (value != base_code(addr) && !blocks.exists(addr) && message == "") begin
          message = $sformatf("line %h slot %0d of an unwritten block changed from %0d to %0d",
                              line, slot, base_code(addr), value);
        end
      end
      meta_memory[line] = data;
      return message;
    endfunction

    function block_t fill_block(int unsigned addr);
      return memory_block(addr);
    endfunction

    function line_t fill_line(int unsigned line);
      return memory_line(line);
    endfunction

    // A core reset drops every held beat and pending code update
    function void core_reset();
      foreach (blocks[addr]) begin
        blocks[addr].history.delete();
        blocks[addr].history.push_back(memory_block(addr));
        blocks[addr].retired = blocks[addr].version;
        blocks[addr].unsure  = 0;
        blocks[addr].packet_code.delete();
        blocks[addr].packet_retired.delete();
      end
      meta_base.delete();
      foreach (meta_memory[line])
        meta_base[line] = meta_memory[line];
    endfunction

    function flush_point snapshot(longint cycle);
      flush_point point;
      point = new();
      point.cycle = cycle;
      foreach (blocks[addr]) begin
        point.version[addr] = blocks[addr].version;
        point.retired[addr] = blocks[addr].retired;
        point.packets[addr] = blocks[addr].packet_code.size();
      end
      return point;
    endfunction

    // Memory after a flush command; returns the number of faults, with the first
    function int check_flush(flush_point point, output string first);
      int          faults;
      int unsigned version;
      int unsigned retired;
      int unsigned packets;
      int          start;
      bit [3:0]    value;
      bit          allowed [16];
      line_t       line;
      faults = 0;
      first  = "";

      // Data of every beat accepted before the command
      foreach (point.version[addr]) begin
        if (blocks[addr].retired < point.version[addr]) begin
          faults++;
          if (first == "")
            first = $sformatf("block %h: memory holds version %0d of %0d, against golden %s",
                              addr, blocks[addr].retired, point.version[addr],
                              pwc_ref::first_difference(blocks[addr].history[point.version[addr] - blocks[addr].retired],
                                               memory_block(addr)));
        end else if (blocks[addr].version == point.version[addr]) begin
          blocks[addr].unsure = 0;
        end
      end

      // Codes of the last packets in the metadata lines
      foreach (blocks[addr]) begin
        version = point.version.exists(addr) ? point.version[addr] : 0;
        retired = point.retired.exists(addr) ? point.retired[addr] : 0;
        packets = point.packets.exists(addr) ? point.packets[addr] : 0;
        for (int code = 0; code < 16; code++)
          allowed[code] = 0;
        if (version <= retired) begin
          if (packets > 0)
            allowed[blocks[addr].packet_code[packets - 1]] = 1;
          else
            allowed[base_code(addr)] = 1;
          start = packets;
        end else begin
          start = blocks[addr].packet_code.size();
          for (int index = blocks[addr].packet_code.size() - 1; index >= int'(packets); index--)
            if (blocks[addr].packet_retired[index] >= version)
              start = index;
        end
        for (int index = start; index < blocks[addr].packet_code.size(); index++)
          allowed[blocks[addr].packet_code[index]] = 1;
        line  = memory_line(addr >> 4);
        value = line[4*(addr % 16) +: 4];
        if (!allowed[value] && !(version > retired && start == blocks[addr].packet_code.size())) begin
          faults++;
          if (first == "")
            first = $sformatf("block %h: metadata code %0d is not the code of its last packet", addr, value);
        end
      end

      // Slots of blocks never written keep their codes
      foreach (meta_memory[line_addr]) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (!blocks.exists(line_addr * 16 + slot)) begin
            if (meta_memory[line_addr][4*slot +: 4] != base_code(line_addr * 16 + slot)) begin
              faults++;
              if (first == "")
                first = $sformatf("line %h slot %0d of an unwritten block changed", line_addr, slot);
            end
          end
        end
      end
      return faults;
    endfunction
  endclass

endpackage
