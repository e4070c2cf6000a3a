// Celle-ALF reference model
package celle_alf_reference;

  localparam int LATENCY = 11;
  localparam int LATENCY_LIMIT = 15;
  localparam int SETS_PER_SLOT = 18;

  int error_count = 0;

  // Report a mismatch
  function automatic void fail(string message);
    $display("ERROR: %s", message);
    error_count++;
  endfunction

  typedef struct packed {
    logic [19:0] data;
    logic [2:0]  sao_mode;
    logic [4:0]  sao_band;
    logic [23:0] sao_offset;
    logic        alf_on;
    logic        first;
  } input_transfer_t;

  typedef struct {
    logic [19:0] data;
    bit          band_end;
    bit          picture_end;
    int          completing_slot;
    int          band;
    int          component;
    int          pair;
    int          row;
  } result_t;

  // Draw random numbers that repeat across simulators
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545_f491;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Model one picture of one slot
  class picture_reference;
    int slot;
    int parity;
    int width;
    int height;
    int owned_first;
    int owned_last;
    int bound_x[3];
    int bound_y[3];
    int coef[SETS_PER_SLOT][9];
    string name;

    int band_count;
    int ctu_columns;
    int plane_offset[3];
    int ctu_offset[3];

    int sample[];
    int sao[];
    int result[];

    int ctu_mode[];
    int ctu_band[];
    int ctu_alf_on[];
    int ctu_offsets[];

    input_transfer_t inputs[$];
    int input_slot[$];
    int slot_input[];
    int band_slot_base[];
    result_t results[$];
    int band_end_counter[];

    function new(int slot, int width, int height, string name);
      this.slot = slot;
      this.width = width;
      this.height = height;
      this.name = name;
      parity = 0;
      owned_first = 0;
      owned_last = width / 4 - 1;
      for (int i = 0; i < 3; i++) begin
        bound_x[i] = 63;
        bound_y[i] = 127;
      end
      band_count = (height + 63) / 64;
      ctu_columns = (width + 63) / 64;
      plane_offset[0] = 0;
      plane_offset[1] = width * height;
      plane_offset[2] = plane_offset[1] + width * height / 4;
      sample = new[plane_offset[2] + width * height / 4];
      ctu_offset[0] = 0;
      ctu_offset[1] = band_count * ctu_columns;
      ctu_offset[2] = 2 * band_count * ctu_columns;
      ctu_mode = new[3 * band_count * ctu_columns];
      ctu_band = new[3 * band_count * ctu_columns];
      ctu_alf_on = new[3 * band_count * ctu_columns];
      ctu_offsets = new[12 * band_count * ctu_columns];
      foreach (ctu_mode[i]) begin
        ctu_mode[i] = 0;
        ctu_band[i] = 0;
        ctu_alf_on[i] = 0;
      end
      foreach (ctu_offsets[i])
        ctu_offsets[i] = 0;
      foreach (sample[i])
        sample[i] = 0;
      for (int k = 0; k < SETS_PER_SLOT; k++)
        for (int j = 0; j < 9; j++)
          coef[k][j] = 0;
    endfunction

    // Plane geometry
    function int plane_width(int component);
      return component == 0 ? width : width / 2;
    endfunction

    function int plane_height(int component);
      return component == 0 ? height : height / 2;
    endfunction

    function int ctu_size(int component);
      return component == 0 ? 64 : 32;
    endfunction

    function int at(int component, int y, int x);
      return plane_offset[component] + y * plane_width(component) + x;
    endfunction

    function int ctu_index(int component, int y, int x);
      return ctu_offset[component] + (y / ctu_size(component)) * ctu_columns + x / ctu_size(component);
    endfunction

    function int region(int ctu_row, int ctu_column);
      int rx;
      int ry;
      rx = 0;
      ry = 0;
      for (int i = 0; i < 3; i++) begin
        if (bound_x[i] <= ctu_column)
          rx++;
        if (bound_y[i] <= ctu_row)
          ry++;
      end
      return 4 * ry + rx;
    endfunction

    function int set_of(int component, int y, int x);
      if (component != 0)
        return 15 + component;
      return region(y / 64, x / 64);
    endfunction

    function bit owned(int component, int pair);
      int group;
      group = component == 0 ? pair / 2 : pair;
      return group >= owned_first && group <= owned_last;
    endfunction

    // Find the rows of a band in the scan and in its unit
    function int band_input_first(int component, int band);
      return band * ctu_size(component);
    endfunction

    function int band_input_last(int component, int band);
      int last;
      last = (band + 1) * ctu_size(component) - 1;
      if (last > plane_height(component) - 1)
        last = plane_height(component) - 1;
      return last;
    endfunction

    function int band_scan_first(int component, int band);
      return band == 0 ? 0 : band_input_first(component, band) - 4;
    endfunction

    function int band_scan_last(int component, int band);
      return band == band_count - 1 ? band_input_last(component, band) + 4 : band_input_last(component, band);
    endfunction

    function int band_filtered_last(int component, int band);
      return band == band_count - 1 ? band_input_last(component, band) : band_input_last(component, band) - 4;
    endfunction

    function int band_of_row(int component, int y);
      int band;
      band = (y + 4) / ctu_size(component);
      if (band > band_count - 1)
        band = band_count - 1;
      return band;
    endfunction

    function int slots_per_pair(int component, int band);
      return band_scan_last(component, band) - band_scan_first(component, band) + 1;
    endfunction

    // Set one CTU record
    function void set_ctu(int component, int ctu_row, int ctu_column, int mode, int band, int offsets[4], int alf_on);
      int index;
      index = ctu_offset[component] + ctu_row * ctu_columns + ctu_column;
      ctu_mode[index] = mode;
      ctu_band[index] = band;
      ctu_alf_on[index] = alf_on;
      for (int k = 0; k < 4; k++)
        ctu_offsets[4 * index + k] = offsets[k];
    endfunction

    function logic [23:0] packed_offsets(int index);
      logic [23:0] word;
      for (int k = 0; k < 4; k++)
        word[6 * k +: 6] = ctu_offsets[4 * index + k][5:0];
      return word;
    endfunction

    // Apply SAO to one deblocked sample
    function int sao_of(int component, int y, int x, int top, int bottom);
      int a;
      int index;
      int mode;
      int offset;
      int delta[2][2];
      int edge_sum;
      int wc;
      bit available;
      a = sample[at(component, y, x)];
      index = ctu_index(component, y, x);
      mode = ctu_mode[index];
      offset = 0;
      wc = plane_width(component);
      if (mode == 1) begin
        int k;
        k = ((a >> 5) - ctu_band[index]) & 31;
        if (k < 4)
          offset = ctu_offsets[4 * index + k];
      end else if (mode >= 2 && mode <= 5) begin
        case (mode)
          2: delta = '{'{0, -1}, '{0, 1}};
          3: delta = '{'{-1, 0}, '{1, 0}};
          4: delta = '{'{-1, -1}, '{1, 1}};
          default: delta = '{'{-1, 1}, '{1, -1}};
        endcase
        available = 1;
        edge_sum = 0;
        for (int n = 0; n < 2; n++) begin
          int ny;
          int nx;
          int neighbour;
          ny = y + delta[n][0];
          nx = x + delta[n][1];
          if (ny < top || ny > bottom || nx < 0 || nx > wc - 1) begin
            available = 0;
          end else begin
            neighbour = sample[at(component, ny, nx)];
            edge_sum += (a > neighbour) ? 1 : ((a < neighbour) ? -1 : 0);
          end
        end
        if (available) begin
          case (edge_sum)
            -2: offset = ctu_offsets[4 * index + 0];
            -1: offset = ctu_offsets[4 * index + 1];
            1: offset = ctu_offsets[4 * index + 2];
            2: offset = ctu_offsets[4 * index + 3];
            default: offset = 0;
          endcase
        end
      end
      a = a + offset;
      if (a < 0)
        a = 0;
      if (a > 1023)
        a = 1023;
      return a;
    endfunction

    // Apply ALF to one SAO sample
    function int alf_of(int component, int y, int x, int top, int bottom);
      int tap_dy[8];
      int tap_dx[8];
      int dv;
      int dh;
      int wc;
      int total;
      int set;
      tap_dy = '{-3, -2, -1, -1, -1, 0, 0, 0};
      tap_dx = '{0, 0, -1, 0, 1, -3, -2, -1};
      wc = plane_width(component);
      dv = y - top;
      if (bottom - y < dv)
        dv = bottom - y;
      if (dv > 3)
        dv = 3;
      dh = x;
      if (wc - 1 - x < dh)
        dh = wc - 1 - x;
      if (dh > 3)
        dh = 3;
      set = set_of(component, y, x);
      total = coef[set][8] * sao[at(component, y, x)];
      for (int k = 0; k < 8; k++) begin
        int py;
        int px;
        py = tap_dy[k] < 0 ? -((-tap_dy[k]) < dv ? -tap_dy[k] : dv) : (tap_dy[k] < dv ? tap_dy[k] : dv);
        px = tap_dx[k] < 0 ? -((-tap_dx[k]) < dh ? -tap_dx[k] : dh) : (tap_dx[k] < dh ? tap_dx[k] : dh);
        total += coef[set][k] * (sao[at(component, y + py, x + px)] + sao[at(component, y - py, x - px)]);
      end
      total = (total + 32) >>> 6;
      if (total < 0)
        total = 0;
      if (total > 1023)
        total = 1023;
      return total;
    endfunction

    // Filter the picture and list its transfers
    function void build();
      int total_slots;
      int slot_index;
      sao = new[sample.size()];
      result = new[sample.size()];

      // Filter every sample within its unit
      for (int c = 0; c < 3; c++) begin
        for (int y = 0; y < plane_height(c); y++) begin
          int band;
          int top;
          int bottom;
          band = band_of_row(c, y);
          top = band_scan_first(c, band);
          bottom = band_filtered_last(c, band);
          for (int x = 0; x < plane_width(c); x++)
            sao[at(c, y, x)] = sao_of(c, y, x, top, bottom);
        end
      end
      for (int c = 0; c < 3; c++) begin
        for (int y = 0; y < plane_height(c); y++) begin
          int band;
          int top;
          int bottom;
          band = band_of_row(c, y);
          top = band_scan_first(c, band);
          bottom = band_filtered_last(c, band);
          for (int x = 0; x < plane_width(c); x++) begin
            int index;
            index = ctu_index(c, y, x);
            result[at(c, y, x)] = ctu_alf_on[index] ? alf_of(c, y, x, top, bottom) : sao[at(c, y, x)];
          end
        end
      end

      // Count the slots of the scan
      total_slots = 0;
      band_slot_base = new[3 * band_count];
      for (int n = 0; n < band_count; n++)
        for (int c = 0; c < 3; c++) begin
          band_slot_base[3 * n + c] = total_slots;
          total_slots += (plane_width(c) / 2 + 2) * slots_per_pair(c, n);
        end
      slot_input = new[total_slots];

      // List the input transfers and the slots that take them
      inputs.delete();
      input_slot.delete();
      slot_index = 0;
      for (int n = 0; n < band_count; n++)
        for (int c = 0; c < 3; c++)
          for (int p = 0; p < plane_width(c) / 2 + 2; p++)
            for (int y = band_scan_first(c, n); y <= band_scan_last(c, n); y++) begin
              if (p < plane_width(c) / 2 && y >= band_input_first(c, n) && y <= band_input_last(c, n)) begin
                input_transfer_t item;
                int index;
                index = ctu_index(c, y, 2 * p);
                item.data = {10'(sample[at(c, y, 2 * p + 1)]), 10'(sample[at(c, y, 2 * p)])};
                item.sao_mode = 3'(ctu_mode[index]);
                item.sao_band = 5'(ctu_band[index]);
                item.sao_offset = packed_offsets(index);
                item.alf_on = 1'(ctu_alf_on[index]);
                item.first = inputs.size() == 0;
                slot_input[slot_index] = inputs.size();
                input_slot.push_back(slot_index);
                inputs.push_back(item);
              end else begin
                slot_input[slot_index] = -1;
              end
              slot_index++;
            end

      // List the results in output order
      results.delete();
      band_end_counter = new[band_count];
      for (int n = 0; n < band_count; n++) begin
        band_end_counter[n] = n == band_count - 1 ? height : 64 * n + 56;
        for (int c = 0; c < 3; c++)
          for (int p = 0; p < plane_width(c) / 2; p++)
            if (owned(c, p))
              for (int y = band_scan_first(c, n); y <= band_filtered_last(c, n); y++) begin
                result_t item;
                item.data = {10'(result[at(c, y, 2 * p + 1)]), 10'(result[at(c, y, 2 * p)])};
                item.band_end = 0;
                item.picture_end = 0;
                item.completing_slot = band_slot_base[3 * n + c] + (p + 2) * slots_per_pair(c, n) + (y + 4 - band_scan_first(c, n));
                item.band = n;
                item.component = c;
                item.pair = p;
                item.row = y;
                results.push_back(item);
              end
        if (results.size() > 0)
          results[results.size() - 1].band_end = 1;
      end
      if (results.size() > 0)
        results[results.size() - 1].picture_end = 1;
    endfunction

    // Take samples and CTU records from transfers in scan order
    function void load_inputs(input_transfer_t list[$]);
      int position;
      position = 0;
      for (int n = 0; n < band_count; n++)
        for (int c = 0; c < 3; c++)
          for (int p = 0; p < plane_width(c) / 2; p++)
            for (int y = band_input_first(c, n); y <= band_input_last(c, n); y++) begin
              input_transfer_t item;
              if (position >= list.size())
                return;
              item = list[position];
              position++;
              sample[at(c, y, 2 * p)] = int'(item.data[9:0]);
              sample[at(c, y, 2 * p + 1)] = int'(item.data[19:10]);
              if ((2 * p) % ctu_size(c) == 0 && y == band_input_first(c, n)) begin
                int offsets[4];
                for (int k = 0; k < 4; k++)
                  offsets[k] = int'($signed(item.sao_offset[6 * k +: 6]));
                set_ctu(c, n, (2 * p) / ctu_size(c), int'(item.sao_mode), int'(item.sao_band), offsets, int'(item.alf_on));
              end
            end
    endfunction

    // Fill planes
    function void fill_plane(int component, int kind, random_source source);
      int wc;
      int hc;
      int level;
      int step;
      wc = plane_width(component);
      hc = plane_height(component);
      level = source.range(0, 1023);
      step = source.range(1, 12);
      for (int y = 0; y < hc; y++)
        for (int x = 0; x < wc; x++) begin
          int value;
          case (kind)
            0: value = source.range(0, 1023);
            1: value = level;
            2: value = (level + step * (x + y)) % 1024;
            3: value = ((x ^ y) & 1) != 0 ? 1023 : 0;
            4: value = level + source.range(-6, 6) + ((x / 8 + y / 8) % 2) * 40;
            5: value = (x / 3 + y / 5) % 2 != 0 ? 1023 - source.range(0, 3) : source.range(0, 3);
            default: value = ((x * 37 + y * 11) % 97) * 10 + source.range(0, 9);
          endcase
          if (value < 0)
            value = 0;
          if (value > 1023)
            value = 1023;
          sample[at(component, y, x)] = value;
        end
    endfunction

    function void fill_ctu_regions(random_source source, int kinds[$]);
      for (int c = 0; c < 3; c++) begin
        int wc;
        int hc;
        int size;
        wc = plane_width(c);
        hc = plane_height(c);
        size = ctu_size(c);
        for (int r = 0; r < band_count; r++)
          for (int q = 0; q < ctu_columns; q++) begin
            int kind;
            int level;
            int step;
            kind = kinds[source.range(0, kinds.size() - 1)];
            level = source.range(0, 1023);
            step = source.range(1, 9);
            for (int y = r * size; y < (r + 1) * size && y < hc; y++)
              for (int x = q * size; x < (q + 1) * size && x < wc; x++) begin
                int value;
                case (kind)
                  0: value = source.range(0, 1023);
                  1: value = level;
                  2: value = (level + step * (x + 2 * y)) % 1024;
                  3: value = ((x ^ y) & 1) != 0 ? 1023 : 0;
                  4: value = level + source.range(-6, 6) + ((x / 8 + y / 8) % 2) * 40;
                  5: value = source.chance(50) ? 1023 : 0;
                  default: value = ((x * 37 + y * 11) % 97) * 10 + source.range(0, 9);
                endcase
                if (value < 0)
                  value = 0;
                if (value > 1023)
                  value = 1023;
                sample[at(c, y, x)] = value;
              end
          end
      end
    endfunction

    // Draw CTU records, mostly with a class unlike the left and upper CTU
    function void fill_ctu_params(random_source source, int alf_on_percent, int extreme_percent);
      int previous;
      previous = -1;
      for (int c = 0; c < 3; c++)
        for (int r = 0; r < band_count; r++)
          for (int q = 0; q < ctu_columns; q++) begin
            int mode;
            int offsets[4];
            int above;
            above = r > 0 ? ctu_mode[ctu_offset[c] + (r - 1) * ctu_columns + q] : -1;
            do
              mode = source.range(0, 7);
            while ((mode == previous || mode == above) && source.chance(90));
            previous = mode;
            for (int k = 0; k < 4; k++)
              offsets[k] = source.chance(extreme_percent) ? (source.chance(50) ? -32 : 31) : source.range(-12, 12);
            set_ctu(c, r, q, mode, source.range(0, 31), offsets, source.chance(alf_on_percent));
          end
    endfunction

    // Draw coefficients as smooth sets with unit gain, wild sets or extremes
    function void fill_coefficients(random_source source, int kind);
      for (int k = 0; k < SETS_PER_SLOT; k++) begin
        int style;
        int gain;
        style = kind >= 0 ? kind : source.range(0, 3);
        gain = 0;
        for (int j = 0; j < 8; j++) begin
          case (style)
            0: coef[k][j] = source.range(-6, 10);
            1: coef[k][j] = source.range(-128, 127);
            2: coef[k][j] = source.chance(50) ? -128 : 127;
            default: coef[k][j] = source.range(-40, 40);
          endcase
          gain += 2 * coef[k][j];
        end
        case (style)
          0: coef[k][8] = 64 - gain > 127 ? 127 : (64 - gain < -128 ? -128 : 64 - gain);
          2: coef[k][8] = source.chance(50) ? -128 : 127;
          default: coef[k][8] = source.range(-128, 127);
        endcase
      end
    endfunction
  endclass

  // Follow one slot's picture through the scan
  class slot_tracker;
    int slot;
    picture_reference picture;
    int refused_prefix[$];
    int input_edge[];
    int slot_edge[];
    int next_slot;
    int inputs_taken;
    int junk_taken;
    int junk_wanted;
    int results_checked;
    int first_input_edge;
    int last_output_edge;
    int last_activity_edge;
    int latency_value;
    int latency_results;
    int latency_after_refusal;
    int pictures_done;
    bit done;

    function new(int slot);
      this.slot = slot;
      refused_prefix.push_back(0);
      latency_value = -1;
      latency_results = 0;
      latency_after_refusal = 0;
      pictures_done = 0;
      last_activity_edge = 0;
      clear();
    endfunction

    function void clear();
      picture = null;
      next_slot = 0;
      inputs_taken = 0;
      junk_taken = 0;
      junk_wanted = 0;
      results_checked = 0;
      first_input_edge = -1;
      last_output_edge = -1;
      done = 0;
    endfunction

    function void assign_picture(picture_reference picture, int junk);
      clear();
      this.picture = picture;
      junk_wanted = junk;
      input_edge = new[picture.inputs.size()];
      slot_edge = new[picture.slot_input.size()];
    endfunction

    // Keep a running count of refused edges, one entry per edge
    function void record_edge(int edge_index, bit refused);
      while (refused_prefix.size() < edge_index + 1)
        refused_prefix.push_back(refused_prefix[refused_prefix.size() - 1]);
      refused_prefix.push_back(refused_prefix[edge_index] + (refused ? 1 : 0));
    endfunction

    function bit refused_at(int edge_index);
      return refused_prefix[edge_index + 1] != refused_prefix[edge_index];
    endfunction

    function int refused_between(int first, int last);
      return refused_prefix[last] - refused_prefix[first];
    endfunction

    // Give each slot the edge that takes it, as far as edge_index allows
    function void advance(int edge_index);
      if (picture == null)
        return;
      while (next_slot < picture.slot_input.size()) begin
        int input_index;
        input_index = picture.slot_input[next_slot];
        if (input_index >= 0) begin
          if (input_index >= inputs_taken)
            break;
          if (next_slot > 0 && input_edge[input_index] <= slot_edge[next_slot - 1])
            fail($sformatf("slot %0d: input %0d taken at edge %0d, not after the previous slot at edge %0d",
                           slot, input_index, input_edge[input_index], slot_edge[next_slot - 1]));
          slot_edge[next_slot] = input_edge[input_index];
        end else begin
          int candidate;
          if (next_slot == 0)
            break;
          candidate = slot_edge[next_slot - 1] + 1;
          while (candidate - 1 <= edge_index && refused_at(candidate - 1))
            candidate++;
          if (candidate - 1 > edge_index)
            break;
          slot_edge[next_slot] = candidate;
        end
        next_slot++;
      end
    endfunction
  endclass

endpackage
