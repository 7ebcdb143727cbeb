// Record scoreboard
`timescale 1ns/1ps
module xct_scoreboard (
  input  logic          clk,
  input  logic          record_valid,
  input  logic [1023:0] record_data
);

  logic [1023:0] expected [$];
  int  picture_of [$];
  int  by_key [int][$];
  int  next_column [int];
  int  picture_outstanding [$];
  int  picture_records [$];
  int  picture_bottom_row [$];
  int  bottom_checked [$];

  int  pictures = 0;
  int  outstanding = 0;
  int  matched = 0;
  int  mismatched = 0;
  int  dropped = 0;
  bit  ignore = 1'b0;
  bit  last_parity = 1'b1;
  bit  unexpected_seen = 1'b0;

  int    errors = 0;
  string first_error = "";
  longint first_error_ps = 0;

  function void error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      first_error_ps = longint'($realtime * 1000.0);
    end
    if (errors <= 10)
      $display("[%0t] ERROR scoreboard: %s", $realtime, message);
  endfunction

  function automatic int key_of(logic [1023:0] record);
    return {record[18], record[17:16], record[14:8], record[6:0]};
  endfunction

  function automatic string where(logic [1023:0] record);
    return $sformatf("parity %0d rung %0d mb_y %0d mb_x %0d", record[18], record[17:16], record[14:8], record[6:0]);
  endfunction

  // name the fields that differ, first ones first
  function automatic string field_diff(logic [1023:0] want, logic [1023:0] got);
    string text = "";
    int shown = 0;
    int low [$];
    int width [$];
    string name [$];

    low.push_back(0);   width.push_back(7);  name.push_back("mb_x");
    low.push_back(7);   width.push_back(1);  name.push_back("bit 7");
    low.push_back(8);   width.push_back(7);  name.push_back("mb_y");
    low.push_back(15);  width.push_back(1);  name.push_back("bit 15");
    low.push_back(16);  width.push_back(2);  name.push_back("rung");
    low.push_back(18);  width.push_back(1);  name.push_back("parity");
    low.push_back(19);  width.push_back(1);  name.push_back("intra");
    low.push_back(20);  width.push_back(2);  name.push_back("mb_type");
    for (int k = 0; k < 4; k++) begin
      low.push_back(22 + 2*k); width.push_back(2); name.push_back($sformatf("sub_type[%0d]", k));
    end
    for (int k = 0; k < 4; k++) begin
      low.push_back(30 + 2*k); width.push_back(2); name.push_back($sformatf("use[%0d]", k));
    end
    for (int i = 0; i < 8; i++) begin
      low.push_back(38 + 4*i); width.push_back(4); name.push_back($sformatf("ref[block %0d list %0d]", i / 2, i % 2));
    end
    low.push_back(70);  width.push_back(18); name.push_back("cost");
    low.push_back(88);  width.push_back(40); name.push_back("bits 127:88");
    for (int b = 0; b < 16; b++) begin
      low.push_back(128 + 54*b);      width.push_back(14); name.push_back($sformatf("mv[%0d] list 0 x", b));
      low.push_back(128 + 54*b + 14); width.push_back(13); name.push_back($sformatf("mv[%0d] list 0 y", b));
      low.push_back(128 + 54*b + 27); width.push_back(14); name.push_back($sformatf("mv[%0d] list 1 x", b));
      low.push_back(128 + 54*b + 41); width.push_back(13); name.push_back($sformatf("mv[%0d] list 1 y", b));
    end
    low.push_back(992); width.push_back(32); name.push_back("bits 1023:992");

    foreach (low[f]) begin
      logic [63:0] a;
      logic [63:0] b;
      a = '0;
      b = '0;
      for (int i = 0; i < width[f]; i++) begin
        a[i] = want[low[f] + i];
        b[i] = got[low[f] + i];
      end
      if (a !== b) begin
        if (shown > 0 && shown < 4)
          text = {text, ", "};
        if (shown < 4)
          text = {text, $sformatf("%s expected %0h got %0h", name[f], a, b)};
        shown++;
      end
    end
    if (shown > 4)
      text = {text, $sformatf(" and %0d more fields", shown - 4)};
    return text;
  endfunction

  // Load a case's records after those already expected. Flip inverts the parity of every record, for a
  // case that starts on an odd picture since the last core reset.
  function automatic int load(string path, bit flip);
    int fd;
    int count = 0;
    int status;
    int slot;
    int row;
    logic [1023:0] record;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return 0;
    end
    while (!$feof(fd)) begin
      status = $fscanf(fd, "%h\n", record);
      if (status != 1)
        break;
      if (flip)
        record[18] = !record[18];
      if (pictures == 0 || record[18] != last_parity) begin
        picture_outstanding.push_back(0);
        picture_records.push_back(0);
        for (int r = 0; r < 4; r++) begin
          picture_bottom_row.push_back(-1);
          bottom_checked.push_back(0);
        end
        pictures++;
        last_parity = record[18];
      end
      slot = 4 * (pictures - 1) + int'(record[17:16]);
      row = int'(record[14:8]);
      if (row > picture_bottom_row[slot])
        picture_bottom_row[slot] = row;
      expected.push_back(record);
      picture_of.push_back(pictures - 1);
      by_key[key_of(record)].push_back(expected.size() - 1);
      picture_outstanding[pictures - 1]++;
      picture_records[pictures - 1]++;
      outstanding++;
      count++;
    end
    $fclose(fd);
    return count;
  endfunction

  // forget every record still expected, for a core reset
  function void flush();
    dropped += outstanding;
    expected.delete();
    picture_of.delete();
    by_key.delete();
    next_column.delete();
    picture_outstanding.delete();
    picture_records.delete();
    picture_bottom_row.delete();
    bottom_checked.delete();
    pictures = 0;
    outstanding = 0;
  endfunction

  // return to the state at time 0 for the next test of a run, keeping the errors
  function void restart();
    flush();
    matched = 0;
    mismatched = 0;
    dropped = 0;
    ignore = 1'b0;
    last_parity = 1'b1;
    unexpected_seen = 1'b0;
  endfunction

  function automatic int picture_left(int picture);
    if (picture < 0 || picture >= pictures)
      return 0;
    return picture_outstanding[picture];
  endfunction

  // returns 1 for a record that no expected one matches by key
  function automatic bit check(logic [1023:0] record);
    int key;
    int row;
    int index;
    int picture;
    int slot;

    key = key_of(record);
    row = key >> 7;
    if (!by_key.exists(key) || by_key[key].size() == 0) begin
      error($sformatf("unexpected record (duplicate or not in the case): %s", where(record)));
      return 1'b1;
    end

    // records of one rung's row leave in column order; the file holds each row in column order too
    if (next_column.exists(row) && next_column[row] != record[6:0])
      error($sformatf("column order: %s arrived where mb_x %0d was due", where(record), next_column[row]));
    index = by_key[key].pop_front();
    if (index + 1 < expected.size() && picture_of[index + 1] == picture_of[index] &&
        key_of(expected[index + 1]) == key + 1)
      next_column[row] = record[6:0] + 1;
    else
      next_column[row] = 0;

    picture = picture_of[index];
    picture_outstanding[picture]--;
    outstanding--;
    slot = 4 * picture + int'(record[17:16]);
    if (int'(record[14:8]) == picture_bottom_row[slot])
      bottom_checked[slot]++;

    if (record !== expected[index]) begin
      mismatched++;
      error($sformatf("record mismatch at %s (picture %0d): %s", where(record), picture,
                      field_diff(expected[index], record)));
    end else begin
      matched++;
    end
    return 1'b0;
  endfunction

  // list a few records that never arrived
  function automatic void report_missing();
    int shown = 0;
    foreach (by_key[key]) begin
      if (by_key[key].size() > 0 && shown < 5) begin
        $display("[%0t] missing record: %s, picture %0d", $realtime, where(expected[by_key[key][0]]),
                 picture_of[by_key[key][0]]);
        shown++;
      end
    end
  endfunction

  always @(posedge clk) begin
    bit unknown;
    unknown = 1'b0;
    if (record_valid) begin
      if (ignore)
        dropped++;
      else
        unknown = check(record_data);
    end
    unexpected_seen <= unknown;
  end

  // no record arrives twice or outside the case
  a_no_duplicate: assert property (@(posedge clk) !unexpected_seen)
    else error("assertion a_no_duplicate: a record was duplicated or unknown");

endmodule
