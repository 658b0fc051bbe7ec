// ===========================================================================
// dmr_bench_pkg.sv : stream cases and settings for the testbench
// ===========================================================================

`timescale 1ns/1ps

package dmr_bench_pkg;

  localparam int COLUMNS   = 256;
  localparam int LANES     = 8;
  localparam int TLAST_BIT = 128;
  localparam int TUSER_BIT = 129;

  localparam logic [127:0] SAMPLE_MASK = {LANES{16'h0FFF}};

  typedef logic [130:0] beat_t;

  typedef struct packed {
    logic [1:0] ctrl;
    logic [7:0] thresh;
    logic [7:0] gain;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{ctrl: 2'b11, thresh: 8'h10, gain: 8'h10};

  // ===========================================================================
  // One case of tests/cases: input beats, expected beats, settings per stripe
  // ===========================================================================

  class stream_case;

    string            name;
    string            problem;
    beat_t            inputs[$];
    beat_t            outputs[$];
    settings_t        settings[$];
    int               first_beat[$];
    int               rows[$];
    logic [LANES-1:0] flat_lanes[$];

    function new(string name);
      this.name = name;
      this.problem = "";
    endfunction

    // Counted hex file
    local function bit read_counted(string path, int group, ref logic [131:0] values[$]);
      int           file;
      int           code;
      int           count;
      logic [131:0] value;

      file = $fopen(path, "r");
      if (file == 0) begin
        problem = {path, " cannot be opened"};
        return 0;
      end
      code = $fscanf(file, "%h", count);
      if (code != 1) begin
        problem = {path, " has no count line"};
        $fclose(file);
        return 0;
      end
      while (values.size() < count * group) begin
        code = $fscanf(file, "%h", value);
        if (code != 1)
          break;
        values.push_back(value);
      end
      $fclose(file);
      if (values.size() != count * group) begin
        problem = $sformatf("%s holds %0d values for a count of %0d", path, values.size(), count);
        return 0;
      end
      return 1;
    endfunction

    function bit load(string folder);
      logic [131:0] words[$];
      string        stem;

      stem = {folder, "/", name};

      if (!read_counted({stem, ".in.hex"}, 1, words))
        return 0;
      foreach (words[i])
        inputs.push_back(words[i][130:0]);

      words.delete();
      if (!read_counted({stem, ".out.hex"}, 1, words))
        return 0;
      foreach (words[i])
        outputs.push_back(words[i][130:0]);

      words.delete();
      if (!read_counted({stem, ".cfg.hex"}, 3, words))
        return 0;
      for (int i = 0; i < words.size(); i += 3)
        settings.push_back('{ctrl: words[i][1:0], thresh: words[i + 1][7:0], gain: words[i + 2][7:0]});

      if (outputs.size() != inputs.size()) begin
        problem = $sformatf("%s: %0d input and %0d output beats", name, inputs.size(), outputs.size());
        return 0;
      end
      return split_stripes();
    endfunction

    // Stripe boundaries and framing
    local function bit split_stripes();
      int start;
      int column;

      start = 0;
      for (int i = 0; i < inputs.size(); i++) begin
        column = (i - start) % COLUMNS;
        if (framing(inputs[i]) != expected_framing(i - start, column, 0)
            && framing(inputs[i]) != expected_framing(i - start, column, 1)) begin
          problem = $sformatf("%s: beat %0d has framing %b at column %0d", name, i, framing(inputs[i]), column);
          return 0;
        end
        if (framing(outputs[i]) != framing(inputs[i])) begin
          problem = $sformatf("%s: expected beat %0d has framing %b against %b", name, i,
                              framing(outputs[i]), framing(inputs[i]));
          return 0;
        end
        if (inputs[i][TUSER_BIT + 1]) begin
          first_beat.push_back(start);
          rows.push_back((i + 1 - start) / COLUMNS);
          start = i + 1;
        end
      end
      if (start != inputs.size()) begin
        problem = $sformatf("%s: beats after the last stripe end", name);
        return 0;
      end
      if (settings.size() != first_beat.size()) begin
        problem = $sformatf("%s: %0d settings for %0d stripes", name, settings.size(), first_beat.size());
        return 0;
      end
      foreach (first_beat[s])
        flat_lanes.push_back(find_flat_lanes(s));
      return 1;
    endfunction

    // Lanes that repeat with period 2 in rows and columns
    local function logic [LANES-1:0] find_flat_lanes(int stripe);
      logic [LANES-1:0] flat;
      logic [127:0]     corner[2][2];
      int               base;
      int               row;
      int               column;

      flat = '1;
      base = first_beat[stripe];
      for (int r = 0; r < 2; r++)
        for (int c = 0; c < 2; c++)
          corner[r][c] = inputs[base + (r < rows[stripe] ? r : 0) * COLUMNS + c][127:0];
      for (int i = 0; i < rows[stripe] * COLUMNS; i++) begin
        row = i / COLUMNS;
        column = i % COLUMNS;
        for (int k = 0; k < LANES; k++)
          if (inputs[base + i][16 * k +: 12] != corner[row % 2][column % 2][16 * k +: 12])
            flat[k] = 1'b0;
      end
      return flat;
    endfunction

    // Pixels that the settings of the case change in the first rows of a stripe
    function int changed_pixels(int stripe, int prefix_rows);
      int changed;
      int base;

      changed = 0;
      base = first_beat[stripe];
      for (int i = 0; i < prefix_rows * COLUMNS; i++)
        for (int k = 0; k < LANES; k++)
          if (inputs[base + i][16 * k +: 12] != outputs[base + i][16 * k +: 12])
            changed++;
      return changed;
    endfunction

  endclass

  function automatic logic [2:0] framing(beat_t beat);
    return beat[130:128];
  endfunction

  // {tuser[1], tuser[0], tlast} of beat j of a stripe, with or without its end
  function automatic logic [2:0] expected_framing(int beat, int column, bit stripe_end);
    return {stripe_end && column == COLUMNS - 1, beat == 0, column == COLUMNS - 1};
  endfunction

endpackage
