// Reference model of the translation: address map, metadata and placement
`timescale 1ns/1ps

package cte_ref_pkg;

  typedef bit [255:0] vector_t;

  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_MOVE = 2'd2;
  localparam bit [1:0] OP_REJECT = 2'd3;

  typedef struct {
    bit [1:0]  op;
    bit [37:0] addr;
    bit [1:0]  len;
    bit [7:0]  dst;
  } command_t;

  // Address map and hashes

  function automatic bit [2:0] fold3(bit [29:0] value);
    bit [2:0] result = 3'd0;
    for (int k = 0; k < 10; k++)
      result ^= value[3*k +: 3];
    return result;
  endfunction

  function automatic bit [2:0] page_slice(bit [33:0] page);
    return page[2:0] ^ fold3(page[33:4]);
  endfunction

  // The page of local page LP that lands in the given slice
  function automatic bit [33:0] slice_page(bit [2:0] slice, bit [30:0] local_page);
    return {local_page, slice ^ fold3(local_page[30:1])};
  endfunction

  function automatic bit [39:0] line_address(bit [2:0] slice, bit [29:0] set, bit [6:0] line);
    return {slice_page(slice, {set, line[6]}), line[5:0]};
  endfunction

  function automatic bit [7:0] fold8(bit [39:0] value);
    return value[7:0] ^ value[15:8] ^ value[23:16] ^ value[31:24] ^ value[39:32];
  endfunction

  function automatic bit [39:0] rotl40(bit [39:0] value, int amount);
    return (value << amount) | (value >> (40 - amount));
  endfunction

  function automatic bit [7:0] candidate(bit [29:0] set, bit [6:0] line, int index);
    bit [39:0] x = {3'b000, set, line};
    case (index)
      0: return {line, 1'b0};
      1: return fold8(x) ^ 8'h5B;
      2: return fold8(rotl40(x, 11)) ^ 8'hA7;
      default: return fold8(rotl40(x, 23)) ^ 8'h3D;
    endcase
  endfunction

  function automatic vector_t window(bit [7:0] start, int length);
    vector_t mask = '0;
    for (int k = 0; k < length; k++)
      mask[8'(start + k)] = 1'b1;
    return mask;
  endfunction

  function automatic bit wraps(bit [7:0] start, int length);
    return int'(start) + length > 256;
  endfunction

  // Metadata memory words of the top's address space: {slice, kind, key, half}

  function automatic bit [35:0] vector_word(bit [2:0] slice, bit [29:0] set, bit half);
    return {slice, 1'b0, 1'b0, set, half};
  endfunction

  function automatic bit [35:0] hint_word(bit [2:0] slice, bit [30:0] local_page, bit half);
    return {slice, 1'b1, local_page, half};
  endfunction

  class cte_metadata_store;
    bit [127:0] words [bit [35:0]];

    function bit [127:0] read(bit [35:0] address);
      if (words.exists(address))
        return words[address];
      return address[32] ? 128'd0 : {32{4'h5}};
    endfunction

    function void write(bit [35:0] address, bit [127:0] data);
      words[address] = data;
    endfunction
  endclass

  class cte_ref_model;
    cte_metadata_store memory;
    vector_t vectors [bit [32:0]];
    bit [255:0] hints [bit [33:0]];

    // Ring-visible state
    bit fail_flag [8] = '{default: 0};
    bit [39:0] fail_address [8] = '{default: 0};
    int fail_count [8] = '{default: 0};
    int border_count [8] = '{default: 0};
    bit border_exact [8] = '{default: 0};
    bit count_enable [8] = '{default: 0};

    // What the last request did
    command_t out [$];
    bit last_reject = 0;
    bit last_displaced = 0;
    bit last_wrap = 0;
    bit last_border = 0;
    bit [6:0] last_blockers [$];

    bit verbose = 0;

    // Totals
    int reads = 0;
    int writes = 0;
    int moves = 0;
    int displacements = 0;
    int rejects = 0;
    int wrapped = 0;
    // Places n[4:0] in a hint word whose nibble a displacement rewrote with one or two sectors, by slice
    bit [31:0] small_nibbles [8] = '{default: 0};

    function new(cte_metadata_store memory);
      this.memory = memory;
      for (int s = 0; s < 8; s++) begin
        count_enable[s] = 1'b1;
        border_exact[s] = 1'b1;
      end
    endfunction

    // Metadata state, filled from the memory on first use

    function vector_t get_vector(bit [2:0] slice, bit [29:0] set);
      bit [32:0] key = {slice, set};
      if (!vectors.exists(key))
        vectors[key] = {memory.read(vector_word(slice, set, 1'b1)), memory.read(vector_word(slice, set, 1'b0))};
      return vectors[key];
    endfunction

    function bit [255:0] get_hint(bit [2:0] slice, bit [30:0] local_page);
      bit [33:0] key = {slice, local_page};
      if (!hints.exists(key))
        hints[key] = {memory.read(hint_word(slice, local_page, 1'b1)), memory.read(hint_word(slice, local_page, 1'b0))};
      return hints[key];
    endfunction

    function bit [3:0] nibble(bit [2:0] slice, bit [29:0] set, bit [6:0] line);
      bit [255:0] entry = get_hint(slice, {set, line[6]});
      return entry[4*line[5:0] +: 4];
    endfunction

    function void set_nibble(bit [2:0] slice, bit [29:0] set, bit [6:0] line, bit [3:0] value);
      bit [255:0] entry = get_hint(slice, {set, line[6]});
      entry[4*line[5:0] +: 4] = value;
      hints[{slice, set, line[6]}] = entry;
    endfunction

    function bit [7:0] start_of(bit [2:0] slice, bit [29:0] set, bit [6:0] line);
      bit [3:0] value = nibble(slice, set, line);
      return candidate(set, line, value[1:0]);
    endfunction

    function int length_of(bit [2:0] slice, bit [29:0] set, bit [6:0] line);
      bit [3:0] value = nibble(slice, set, line);
      return int'(value[3:2]) + 1;
    endfunction

    // Resets

    function void reset_core();
      vectors.delete();
      hints.delete();
    endfunction

    function void reset_ring();
      for (int s = 0; s < 8; s++) begin
        fail_flag[s] = 1'b0;
        fail_address[s] = '0;
        fail_count[s] = 0;
        border_count[s] = 0;
        border_exact[s] = 1'b1;
        count_enable[s] = 1'b1;
      end
    endfunction

    // One request, in request order within its set; the commands land in out

    function void process(bit [39:0] address, bit [1:0] op, bit [1:0] size);
      bit [33:0] page = address[39:6];
      bit [2:0] slice = page_slice(page);
      bit [29:0] set = page[33:4];
      bit [6:0] line = {page[3], address[5:0]};
      bit [3:0] hint = nibble(slice, set, line);
      bit [7:0] old_start = candidate(set, line, hint[1:0]);
      int old_length = int'(hint[3:2]) + 1;
      int new_length = int'(size) + 1;
      vector_t cleared;

      out.delete();
      last_blockers.delete();
      last_reject = 1'b0;
      last_displaced = 1'b0;
      last_wrap = 1'b0;
      last_border = 1'b0;

      if (op != OP_WRITE) begin
        reads++;
        out.push_back('{OP_READ, {set, old_start}, hint[3:2], 8'd0});
        last_wrap = wraps(old_start, old_length);
        return;
      end

      writes++;
      cleared = get_vector(slice, set) & ~window(old_start, old_length);

      // Fit: lowest-index free candidate
      for (int k = 0; k < 4; k++) begin
        bit [7:0] start = candidate(set, line, k);
        if ((cleared & window(start, new_length)) == '0) begin
          last_border = cleared[8'(start - 1)] | cleared[8'(start + new_length)];
          if (last_border && count_enable[slice])
            border_count[slice] = (border_count[slice] + 1) & 16'hFFFF;
          vectors[{slice, set}] = cleared | window(start, new_length);
          set_nibble(slice, set, line, {2'(new_length - 1), 2'(k)});
          out.push_back('{OP_WRITE, {set, start}, 2'(new_length - 1), 8'd0});
          last_wrap = wraps(start, new_length);
          return;
        end
      end

      // Displacement of at most two other lines
      for (int k = 0; k < 4; k++) begin
        bit [7:0] start = candidate(set, line, k);
        vector_t mask = window(start, new_length);
        vector_t trial = cleared;
        bit [6:0] blockers [$];
        bit [7:0] moved_to [$];
        bit [1:0] moved_way [$];
        bit placed = 1'b1;

        for (int m = 0; m < 128; m++) begin
          if (7'(m) != line && (window(start_of(slice, set, 7'(m)), length_of(slice, set, 7'(m))) & mask) != '0)
            blockers.push_back(7'(m));
        end
        if (verbose)
          $display("TRACE model line %0d candidate %0d at %0d+%0d has %0d blockers%s", line, k, start, new_length, blockers.size(),
                   blockers.size() > 0 ? $sformatf(", first %0d at %0d+%0d", blockers[0], start_of(slice, set, blockers[0]),
                                                   length_of(slice, set, blockers[0])) : "");
        if (blockers.size() > 2)
          continue;

        foreach (blockers[b])
          trial &= ~window(start_of(slice, set, blockers[b]), length_of(slice, set, blockers[b]));
        trial |= mask;

        foreach (blockers[b]) begin
          int length = length_of(slice, set, blockers[b]);
          bit found = 1'b0;
          vector_t unplaced = '0;
          // A MOVE may not write sectors that a later MOVE of this displacement still has to read
          for (int later = b + 1; later < blockers.size(); later++)
            unplaced |= window(start_of(slice, set, blockers[later]), length_of(slice, set, blockers[later]));
          for (int j = 0; j < 4 && !found; j++) begin
            bit [7:0] target = candidate(set, blockers[b], j);
            if (((trial | unplaced) & window(target, length)) == '0) begin
              trial |= window(target, length);
              moved_to.push_back(target);
              moved_way.push_back(2'(j));
              found = 1'b1;
            end
          end
          if (!found)
            placed = 1'b0;
          if (!found && verbose) begin
            $display("TRACE model blocker %0d of %0d sectors finds no free candidate", blockers[b], length);
            for (int j = 0; j < 4; j++) begin
              bit [7:0] target = candidate(set, blockers[b], j);
              for (int i = 0; i < length; i++)
                if (trial[8'(target + i)])
                  for (int m = 0; m < 128; m++)
                    if (window(start_of(slice, set, 7'(m)), length_of(slice, set, 7'(m)))[8'(target + i)])
                      $display("TRACE model   candidate %0d at %0d: sector %0d held by line %0d", j, target, 8'(target + i), m);
            end
          end
          if (!placed)
            break;
        end
        if (!placed)
          continue;

        foreach (blockers[b]) begin
          bit [7:0] source = start_of(slice, set, blockers[b]);
          int length = length_of(slice, set, blockers[b]);
          out.push_back('{OP_MOVE, {set, source}, 2'(length - 1), moved_to[b]});
          last_wrap |= wraps(source, length) | wraps(moved_to[b], length);
          set_nibble(slice, set, blockers[b], {2'(length - 1), moved_way[b]});
          last_blockers.push_back(blockers[b]);
          moves++;
          if (length <= 2)
            small_nibbles[slice][blockers[b][4:0]] = 1'b1;
        end
        out.push_back('{OP_WRITE, {set, start}, 2'(new_length - 1), 8'd0});
        last_wrap |= wraps(start, new_length);
        vectors[{slice, set}] = trial;
        set_nibble(slice, set, line, {2'(new_length - 1), 2'(k)});
        last_displaced = 1'b1;
        displacements++;
        if (new_length <= 2)
          small_nibbles[slice][line[4:0]] = 1'b1;
        // Only placements of the fit unit count as bordering
        if (last_wrap)
          wrapped++;
        return;
      end

      // No candidate can be freed: the line keeps everything
      out.push_back('{OP_REJECT, {set, old_start}, hint[3:2], 8'd0});
      last_reject = 1'b1;
      rejects++;
      fail_flag[slice] = 1'b1;
      fail_address[slice] = address;
      if (fail_count[slice] < 16'hFFFF)
        fail_count[slice]++;
    endfunction
  endclass

endpackage
