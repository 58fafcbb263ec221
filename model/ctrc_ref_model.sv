// Counter cache reference model

package ctrc_ref_model_pkg;

  typedef logic [35:0] page_t;
  typedef logic [41:0] line_t;
  typedef logic [63:0] major_t;
  typedef logic [6:0] minor_t;
  typedef logic [511:0] block_t;

  typedef struct {
    int tag;
    int port;
    line_t line;
    bit write;
    int position;
    longint cycle;
  } request_t;

  // steer a page to its slice
  function automatic logic [1:0] slice_of(page_t page);
    logic [1:0] folded;
    folded = page[1:0];
    for (int i = 8; i < 36; i += 2) begin
      folded = folded ^ page[i+:2];
    end
    return folded;
  endfunction

  // build the page that a slice holds in a set under a stored tag
  function automatic page_t page_at(int slice, int set, logic [27:0] tag);
    page_t page;
    page = {tag, set[5:0], 2'b00};
    page[1:0] = slice[1:0] ^ slice_of(page);
    return page;
  endfunction

  function automatic minor_t minor_of(block_t block, int index);
    return block[64 + 7 * index +: 7];
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  // Counter blocks as the memory controller stores them
  class ctrc_dram;
    block_t stored[page_t];
    block_t preset[page_t];

    function new();
      stored.delete();
      preset.delete();
    endfunction

    // Give a page that was never written a pseudo-random block. Minors stay below 96 and the major's
    // top bit is clear, so ordinary traffic neither overflows a minor nor wraps a major.
    function block_t initial_block(page_t page);
      block_t block;
      logic [63:0] seed;
      if (preset.exists(page)) begin
        return preset[page];
      end
      seed = mix64({28'd0, page});
      block[63:0] = {1'b0, seed[62:0]};
      for (int i = 0; i < 64; i++) begin
        seed = mix64(seed);
        block[64 + 7 * i +: 7] = 7'(seed % 96);
      end
      return block;
    endfunction

    function block_t read(page_t page);
      if (stored.exists(page)) begin
        return stored[page];
      end
      return initial_block(page);
    endfunction

    function void write(page_t page, block_t block);
      stored[page] = block;
    endfunction

    // set a few minors of a page before first use
    function void preset_minor(page_t page, int index, minor_t minor);
      block_t block;
      block = initial_block(page);
      block[64 + 7 * index +: 7] = minor;
      preset[page] = block;
    endfunction
  endclass

  // Counter history of one line
  class ctrc_line_state;
    major_t major;
    minor_t minor;
    int accepted;
    int answered;
    logic [127:0] visited[major_t];

    function new(major_t major, minor_t minor);
      this.major = major;
      this.minor = minor;
      accepted = 0;
      answered = 0;
      visited.delete();
      visited[major] = 128'd1 << minor;
    endfunction

    // Record a move to a new counter. Every major passed on the way starts that line at minor 0.
    function void move(major_t new_major, minor_t new_minor);
      for (major_t epoch = major + 1; epoch <= new_major && new_major > major; epoch++) begin
        if (!visited.exists(epoch)) begin
          visited[epoch] = '0;
        end
        visited[epoch][0] = 1'b1;
      end
      if (!visited.exists(new_major)) begin
        visited[new_major] = '0;
      end
      visited[new_major][new_minor] = 1'b1;
      major = new_major;
      minor = new_minor;
    endfunction

    function bit was_at(major_t at_major, minor_t at_minor, major_t top_major);
      if (visited.exists(at_major) && visited[at_major][at_minor]) begin
        return 1;
      end
      return at_major > major && at_major <= top_major && at_minor == 0;
    endfunction

    function minor_t last_minor(major_t at_major, major_t base_major, minor_t base_minor);
      if (visited.exists(at_major)) begin
        for (int i = 127; i >= 0; i--) begin
          if (visited[at_major][i]) begin
            return 7'(i);
          end
        end
      end
      return at_major == base_major ? base_minor : 7'd0;
    endfunction
  endclass

  // Counter state of one page
  class ctrc_page_state;
    page_t page;
    major_t base_major;
    minor_t base_minor[64];
    major_t top_major;
    ctrc_line_state lines[64];
    int overflow_line[major_t];
    longint overflow_cycle[major_t];
    bit command_seen[major_t];
    bit done_seen[major_t];
    bit any_command;
    major_t commanded_major;
    int dropped[64];

    function new(page_t page, block_t block);
      this.page = page;
      base_major = block[63:0];
      top_major = base_major;
      for (int i = 0; i < 64; i++) begin
        base_minor[i] = minor_of(block, i);
        lines[i] = new(base_major, base_minor[i]);
        dropped[i] = 0;
      end
      overflow_line.delete();
      overflow_cycle.delete();
      command_seen.delete();
      done_seen.delete();
      any_command = 0;
      commanded_major = '0;
    endfunction

    function minor_t last_minor(int index, major_t at_major);
      return lines[index].last_minor(at_major, base_major, base_minor[index]);
    endfunction
  endclass

  // Eviction waiting for the page's history to be complete
  class ctrc_eviction;
    page_t page;
    block_t block;
    longint cycle;
    major_t floor_major[64];
    minor_t floor_minor[64];

    function new(page_t page, block_t block, longint cycle, ctrc_page_state state);
      this.page = page;
      this.block = block;
      this.cycle = cycle;
      for (int i = 0; i < 64; i++) begin
        floor_major[i] = state == null ? '0 : state.lines[i].major;
        floor_minor[i] = state == null ? '0 : state.lines[i].minor;
      end
    endfunction
  endclass

  // Reference model: the counters the controller may return
  class ctrc_ref_model;
    ctrc_dram dram;
    ctrc_page_state pages[page_t];
    request_t outstanding[int];
    ctrc_eviction evictions[$];
    string errors[$];
    longint now;
    int accepted;
    int answered;
    int overflows;
    int commands;
    int dones;
    int evicted;

    function new(ctrc_dram dram);
      this.dram = dram;
      pages.delete();
      outstanding.delete();
      evictions.delete();
      errors.delete();
      now = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      accepted = 0;
      answered = 0;
      overflows = 0;
      commands = 0;
      dones = 0;
      evicted = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function ctrc_page_state page_state(page_t page);
      if (!pages.exists(page)) begin
        pages[page] = new(page, dram.read(page));
      end
      return pages[page];
    endfunction

    function string describe(request_t request);
      return $sformatf("tag %0d port %0d %s page %09h line %0d (accepted at cycle %0d)", request.tag, request.port,
                       request.write ? "write" : "read", request.line[41:6], request.line[5:0], request.cycle);
    endfunction

    // record a request at its accepting edge
    function void accept(int tag, int port, line_t line, bit write);
      request_t request;
      ctrc_page_state state;
      state = page_state(line[41:6]);
      if (outstanding.exists(tag)) begin
        error($sformatf("tag %0d accepted again while outstanding", tag));
      end
      request.tag = tag;
      request.port = port;
      request.line = line;
      request.write = write;
      request.position = state.lines[line[5:0]].accepted;
      request.cycle = now;
      state.lines[line[5:0]].accepted++;
      outstanding[tag] = request;
      accepted++;
    endfunction

    // Check one response against every counter the specification allows for it. A line's requests are
    // served in order, and a major moves on only by an overflow of that page; order between lines is free.
    function bit respond(int port, int tag, major_t major, minor_t minor, output request_t request);
      ctrc_page_state state;
      ctrc_line_state line;
      int index;
      string seen;
      seen = $sformatf("{%016h, %0d}", major, minor);
      if (!outstanding.exists(tag)) begin
        error($sformatf("response on port %0d with tag %0d, which is not outstanding (seen %s)", port, tag, seen));
        return 0;
      end
      request = outstanding[tag];
      outstanding.delete(tag);
      answered++;
      state = page_state(request.line[41:6]);
      index = request.line[5:0];
      line = state.lines[index];
      if (port != request.port) begin
        error($sformatf("%s answered on port %0d", describe(request), port));
      end
      if (request.position != line.answered) begin
        error($sformatf("%s answered out of line order (request %0d of its line, %0d answered before)", describe(request),
                        request.position, line.answered));
      end
      line.answered++;

      // overflowing write
      if (request.write && line.minor == 7'd127 && line.major == state.top_major && major == line.major + 1 && minor == 0) begin
        if (state.any_command && state.commanded_major >= line.major) begin
          error($sformatf("%s overflowed after the re-encryption of major %016h had started", describe(request), line.major));
        end
        state.overflow_line[line.major] = index;
        state.overflow_cycle[line.major] = now;
        state.top_major = major;
        line.move(major, 0);
        overflows++;
        return 1;
      end

      // counters of a major that has begun re-encryption
      if (state.any_command && major <= state.commanded_major) begin
        error($sformatf("%s answered %s after the re-encryption command for major %016h left", describe(request), seen,
                        state.commanded_major));
        return 0;
      end

      // Only the overflowing write may use a new major before reenc_done.
      if (major > state.base_major && major <= state.top_major && !state.done_seen.exists(major - 1)) begin
        error($sformatf("%s answered %s before reenc_done for the page's re-encryption", describe(request), seen));
        return 0;
      end

      // same major as the line's last counter
      if (major == line.major) begin
        if (request.write && line.minor == 7'd127) begin
          error($sformatf("%s: expected the overflow answer {%016h, 0}, seen %s", describe(request), line.major + 1, seen));
          return 0;
        end
        if (minor != (request.write ? line.minor + 7'd1 : line.minor)) begin
          error($sformatf("%s: expected {%016h, %0d}%s, seen %s", describe(request), line.major,
                          request.write ? line.minor + 7'd1 : line.minor, allowed_later(state, line, request.write), seen));
          return 0;
        end
        line.move(major, minor);
        return 1;
      end

      // a later major, opened by another line's overflow
      if (major > line.major && major <= state.top_major) begin
        if (minor != (request.write ? 7'd1 : 7'd0)) begin
          error($sformatf("%s: expected {%016h, %0d}, seen %s", describe(request), major, request.write ? 1 : 0, seen));
          return 0;
        end
        line.move(major, minor);
        return 1;
      end

      error($sformatf("%s: expected {%016h, %0d}%s, seen %s", describe(request), line.major,
                      request.write ? line.minor + 7'd1 : line.minor, allowed_later(state, line, request.write), seen));
      return 0;
    endfunction

    function string allowed_later(ctrc_page_state state, ctrc_line_state line, bit write);
      if (state.top_major > line.major) begin
        return $sformatf(" or {%016h, %0d} after re-encryption", state.top_major, write ? 1 : 0);
      end
      return "";
    endfunction

    // Check a re-encryption command. Every response with the old major has left by now, so the old
    // block is known exactly.
    function void reenc_command(page_t page, logic [5:0] index, block_t block);
      ctrc_page_state state;
      major_t old_major;
      minor_t expected;
      int wrong;
      commands++;
      if (!pages.exists(page)) begin
        error($sformatf("re-encryption command for page %09h, which no request named", page));
        return;
      end
      state = pages[page];
      old_major = block[63:0];
      if (!state.overflow_line.exists(old_major)) begin
        error($sformatf("re-encryption command for page %09h major %016h before the overflowing write was answered",
                        page, old_major));
        return;
      end
      if (state.command_seen.exists(old_major)) begin
        error($sformatf("second re-encryption command for page %09h major %016h", page, old_major));
        return;
      end
      state.command_seen[old_major] = 1;
      if (!state.any_command || old_major > state.commanded_major) begin
        state.commanded_major = old_major;
      end
      state.any_command = 1;
      if (index != 6'(state.overflow_line[old_major])) begin
        error($sformatf("re-encryption command for page %09h names line %0d, the overflow was on line %0d", page, index,
                        state.overflow_line[old_major]));
      end
      wrong = 0;
      for (int i = 0; i < 64; i++) begin
        expected = state.last_minor(i, old_major);
        if (minor_of(block, i) != expected && wrong < 4) begin
          error($sformatf("re-encryption command for page %09h: old block minor %0d is %0d, expected %0d", page, i,
                          minor_of(block, i), expected));
          wrong++;
        end
      end
    endfunction

    function void reenc_done(page_t page, major_t old_major);
      dones++;
      if (pages.exists(page)) begin
        pages[page].done_seen[old_major] = 1;
      end
    endfunction

    function void eviction(page_t page, block_t block);
      ctrc_eviction record;
      evicted++;
      record = new(page, block, now, pages.exists(page) ? pages[page] : null);
      if (!pages.exists(page)) begin
        error($sformatf("eviction of page %09h, which no request named", page));
        return;
      end
      evictions.push_back(record);
    endfunction

    // An evicted block must hold, for every line, a counter that line really had, no older than the
    // last one answered before the eviction left.
    function void check_evictions(bit partial);
      ctrc_page_state state;
      major_t major;
      minor_t minor;
      int wrong;
      foreach (evictions[k]) begin
        state = pages[evictions[k].page];
        major = evictions[k].block[63:0];
        wrong = 0;
        for (int i = 0; i < 64; i++) begin
          minor = minor_of(evictions[k].block, i);
          if ({major, minor} < {evictions[k].floor_major[i], evictions[k].floor_minor[i]}) begin
            if (wrong < 4) begin
              error($sformatf("eviction of page %09h at cycle %0d: line %0d holds {%016h, %0d}, older than {%016h, %0d} answered before",
                              evictions[k].page, evictions[k].cycle, i, major, minor, evictions[k].floor_major[i],
                              evictions[k].floor_minor[i]));
            end
            wrong++;
          end else if (!(partial && state.dropped[i] > 0) && !state.lines[i].was_at(major, minor, state.top_major)) begin
            if (wrong < 4) begin
              error($sformatf("eviction of page %09h at cycle %0d: line %0d holds {%016h, %0d}, a counter the line never had",
                              evictions[k].page, evictions[k].cycle, i, major, minor));
            end
            wrong++;
          end
        end
      end
      evictions.delete();
    endfunction

    // Core reset: the cache is lost, DRAM stays, and outstanding requests are never answered.
    function void reset();
      foreach (outstanding[tag]) begin
        pages[outstanding[tag].line[41:6]].dropped[outstanding[tag].line[5:0]]++;
      end
      check_evictions(1);
      outstanding.delete();
      pages.delete();
    endfunction

    // checks once traffic has drained
    function void final_check();
      foreach (outstanding[tag]) begin
        error($sformatf("%s never answered", describe(outstanding[tag])));
      end
      foreach (pages[page]) begin
        ctrc_page_state state;
        state = pages[page];
        foreach (state.overflow_line[major]) begin
          if (!state.command_seen.exists(major)) begin
            error($sformatf("overflow of page %09h major %016h at cycle %0d never gave a re-encryption command", page, major,
                            state.overflow_cycle[major]));
          end
        end
      end
      check_evictions(0);
    endfunction
  endclass

endpackage
