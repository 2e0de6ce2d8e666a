// Case file reader for the top-level testbench
`timescale 1ns / 1ps

package udf_tb_case_pkg;

  class udf_case;

    string path;
    int    max_cycles;
    int    egress_ready_pct;
    int    bd_ready_pct;
    int    hold_start[$];
    int    hold_end[$];

    // Register writes
    bit [15:0] reg_addr[$];
    bit [31:0] reg_data[$];

    // Register writes started at a traffic cycle
    bit [15:0] later_addr[$];
    bit [31:0] later_data[$];
    int        later_cycle[$];

    // Grant records
    int        gnt_cycle[$];
    bit [47:0] gnt_data[$];

    // Bursts, their words kept in one pool
    int        burst_port[$];
    int        burst_cycle[$];
    int        burst_count[$];
    int        burst_delim[$];
    int        burst_cwend[$];
    int        burst_id[$];
    int        burst_base[$];
    bit [15:0] words[$];
    int        burst_index[int];

    // Expected frames, their bytes kept as 8-byte lines
    int        frame_port[$];
    int        frame_source[$];
    int        frame_err[$];
    int        frame_len[$];
    int        frame_base[$];
    bit        frame_cut[$];
    bit [63:0] frame_lines[$];

    // Expected descriptors
    int        desc_port[$];
    bit [71:0] desc_data[$];
    int        desc_burst[$];

    // First-codeword latency records, each with its frame's index among all frames
    int        first_port[$];
    int        first_burst[$];
    int        first_source[$];
    int        first_ordinal[$];
    int        first_offset[$];
    int        first_frame[$];

    // Counters read at the end of the run
    bit [15:0] count_addr[$];
    bit [31:0] count_value[$];
    bit [31:0] count_mask[$];
    string     count_name[$];

    function new();
      max_cycles = 0;
      egress_ready_pct = 100;
      bd_ready_pct = 100;
    endfunction

    function bit [7:0] frame_byte(int frame, int offset);
      bit [63:0] line;
      line = frame_lines[frame_base[frame] + offset / 8];
      return line[63 - 8 * (offset % 8) -: 8];
    endfunction

    function bit held(int cycle);
      foreach (hold_start[i])
        if (cycle >= hold_start[i] && cycle < hold_end[i])
          return 1;
      return 0;
    endfunction

    function bit [15:0] burst_word(int burst, int offset);
      return words[burst_base[burst] + offset];
    endfunction

    // Text after the first fields of a line, without its line end
    function string text_after(string line, int fields);
      int spaces;
      int last;
      last = line.len() - 1;
      while (last >= 0 && (line[last] == "\n" || line[last] == "\r"))
        last--;
      spaces = 0;
      for (int i = 0; i <= last; i++)
        if (line[i] == " ") begin
          spaces++;
          if (spaces == fields)
            return line.substr(i + 1, last);
        end
      return "";
    endfunction

    // Returns an empty string, or the reason the file could not be read
    function string read(string file_path);
      int        fd;
      string     line;
      string     keyword;
      string     key;
      string     flag;
      int        fields;
      int        a;
      int        b;
      int        c;
      int        d;
      int        e;
      int        f;
      bit [63:0] wide;
      bit [71:0] desc;
      bit [15:0] word;
      int        line_number;
      bit        ended;

      path = file_path;
      fd = $fopen(file_path, "r");
      if (fd == 0)
        return $sformatf("cannot open %s", file_path);
      line_number = 0;
      ended = 0;

      while (!ended && $fgets(line, fd) != 0) begin
        line_number++;
        keyword = "";
        fields = $sscanf(line, "%s", keyword);
        if (fields < 1 || keyword == "#")
          continue;

        if (keyword == "cfg") begin
          fields = $sscanf(line, "%s %s", keyword, key);
          if (key == "egress_hold") begin
            if ($sscanf(line, "%s %s %d %d", keyword, key, a, b) != 4)
              return $sformatf("%s:%0d: bad cfg line", file_path, line_number);
            hold_start.push_back(a);
            hold_end.push_back(b);
          end
          else begin
            fields = $sscanf(line, "%s %s %d", keyword, key, a);
            if (fields != 3)
              return $sformatf("%s:%0d: bad cfg line", file_path, line_number);
            if (key == "cycles")
              max_cycles = a;
            else if (key == "egress_ready")
              egress_ready_pct = a;
            else if (key == "bd_ready")
              bd_ready_pct = a;
          end
        end

        else if (keyword == "reg") begin
          fields = $sscanf(line, "%s %h %h", keyword, a, b);
          if (fields != 3)
            return $sformatf("%s:%0d: bad reg line", file_path, line_number);
          flag = text_after(line, 3);
          if (flag == "") begin
            reg_addr.push_back(a[15:0]);
            reg_data.push_back(b);
          end
          else begin
            if ($sscanf(flag, "%d", c) != 1)
              return $sformatf("%s:%0d: bad reg cycle", file_path, line_number);
            later_addr.push_back(a[15:0]);
            later_data.push_back(b);
            later_cycle.push_back(c);
          end
        end

        else if (keyword == "gnt") begin
          fields = $sscanf(line, "%s %d %h", keyword, a, wide);
          if (fields != 3)
            return $sformatf("%s:%0d: bad gnt line", file_path, line_number);
          gnt_cycle.push_back(a);
          gnt_data.push_back(wide[47:0]);
        end

        else if (keyword == "phy") begin
          fields = $sscanf(line, "%s %d %d %d %d %d %d", keyword, a, b, c, d, e, f);
          if (fields != 7)
            return $sformatf("%s:%0d: bad phy line", file_path, line_number);
          burst_index[f] = burst_port.size();
          burst_port.push_back(a);
          burst_cycle.push_back(b);
          burst_count.push_back(c);
          burst_delim.push_back(d);
          burst_cwend.push_back(e);
          burst_id.push_back(f);
          burst_base.push_back(words.size());
          for (int i = 0; i < c; i++) begin
            if ($fgets(line, fd) == 0)
              return $sformatf("%s: burst %0d cut short", file_path, f);
            line_number++;
            if ($sscanf(line, "%h", word) != 1)
              return $sformatf("%s:%0d: bad burst word", file_path, line_number);
            words.push_back(word);
          end
        end

        else if (keyword == "frame") begin
          fields = $sscanf(line, "%s %d %d %d %d", keyword, a, b, c, d);
          flag = text_after(line, 5);
          if (fields != 5 || (flag != "" && flag != "cut"))
            return $sformatf("%s:%0d: bad frame line", file_path, line_number);
          frame_cut.push_back(flag == "cut");
          frame_port.push_back(a);
          frame_source.push_back(b);
          frame_err.push_back(c);
          frame_len.push_back(d);
          frame_base.push_back(frame_lines.size());
          for (int i = 0; i < (d + 7) / 8; i++) begin
            if ($fgets(line, fd) == 0)
              return $sformatf("%s: frame cut short", file_path);
            line_number++;
            if ($sscanf(line, "%h", wide) != 1)
              return $sformatf("%s:%0d: bad frame line", file_path, line_number);
            frame_lines.push_back(wide);
          end
        end

        else if (keyword == "desc") begin
          fields = $sscanf(line, "%s %d %h %d", keyword, a, desc, b);
          if (fields != 4)
            return $sformatf("%s:%0d: bad desc line", file_path, line_number);
          desc_port.push_back(a);
          desc_data.push_back(desc);
          desc_burst.push_back(b);
        end

        else if (keyword == "first") begin
          fields = $sscanf(line, "%s %d %d %d %d %d", keyword, a, b, c, d, e);
          if (fields != 6 || d < 0 || e < 0)
            return $sformatf("%s:%0d: bad first line", file_path, line_number);
          first_port.push_back(a);
          first_burst.push_back(b);
          first_source.push_back(c);
          first_ordinal.push_back(d);
          first_offset.push_back(e);
        end

        else if (keyword == "count") begin
          fields = $sscanf(line, "%s %h %h %h", keyword, a, b, c);
          if (fields != 4)
            return $sformatf("%s:%0d: bad count line", file_path, line_number);
          count_addr.push_back(a[15:0]);
          count_value.push_back(b);
          count_mask.push_back(c);
          count_name.push_back(text_after(line, 4));
        end

        else if (keyword == "end")
          ended = 1;

        else
          return $sformatf("%s:%0d: unknown record %s", file_path, line_number, keyword);
      end
      $fclose(fd);

      if (!ended)
        return $sformatf("%s: no end record", file_path);
      foreach (desc_burst[i])
        if (!burst_index.exists(desc_burst[i]))
          return $sformatf("%s: descriptor of unknown burst %0d", file_path, desc_burst[i]);
      foreach (first_burst[i])
        if (!burst_index.exists(first_burst[i]))
          return $sformatf("%s: first record of unknown burst %0d", file_path, first_burst[i]);
      foreach (first_burst[i]) begin
        first_frame.push_back(source_frame(first_port[i], first_source[i], first_ordinal[i]));
        if (first_frame[i] < 0 || first_offset[i] >= frame_len[first_frame[i]])
          return $sformatf("%s: first record of burst %0d names byte %0d of frame %0d of port %0d source %0d, which the case does not hold",
                           file_path, first_burst[i], first_offset[i], first_ordinal[i], first_port[i],
                           first_source[i]);
      end
      return "";
    endfunction

    // Index of a source's frame, counted from 0 in file order, or -1
    function int source_frame(int port, int source, int ordinal);
      int seen;
      seen = 0;
      foreach (frame_port[i])
        if (frame_port[i] == port && frame_source[i] == source) begin
          if (seen == ordinal)
            return i;
          seen++;
        end
      return -1;
    endfunction

  endclass

endpackage
