// simulation model of the kit's fakeram_256x64 that stores the written word
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  // stored-bit flips for parity tests: +sram_flipN=CYCLE:WORD:BIT:PATH (N 0 to 7) inverts bit BIT
  // of word WORD (every word for -1) at rising edge CYCLE, counted from time 0, in every model
  // whose instance path holds the dot-separated names of PATH in a row; each name needs only to
  // be part of the instance's name, since a flattened netlist renames its instances
  integer flips;
  integer flip_cycle [0:7];
  integer flip_word [0:7];
  integer flip_bit [0:7];
  integer edges;

  function automatic bit contains(input string text, input string part);
    integer at;
    contains = 1'b0;
    for (at = 0; at + part.len() <= text.len(); at = at + 1)
      if (text.substr(at, at + part.len() - 1) == part)
        contains = 1'b1;
  endfunction

  // names of a path without the escapes of a netlist
  function automatic integer names_of(input string path, output string names [0:15]);
    integer k;
    names_of = 0;
    names[0] = "";
    for (k = 0; k < path.len(); k = k + 1) begin
      if (path[k] == ".") begin
        if (names_of < 15)
          names_of = names_of + 1;
        names[names_of] = "";
      end else if (path[k] != "\\" && path[k] != " ") begin
        names[names_of] = {names[names_of], path.substr(k, k)};
      end
    end
    names_of = names_of + 1;
  endfunction

  initial begin : flip_setup
    string path;
    string argument;
    string pattern;
    string own [0:15];
    string wanted [0:15];
    integer owns;
    integer wants;
    integer cycle;
    integer word;
    integer position;
    integer n;
    integer k;
    integer at;
    bit match;
    flips = 0;
    edges = 0;
    $sformat(path, "%m");
    owns = names_of(path, own);
    for (n = 0; n < 8; n = n + 1) begin
      if ($value$plusargs($sformatf("sram_flip%0d=%%s", n), argument)) begin
        if ($sscanf(argument, "%d:%d:%d:%s", cycle, word, position, pattern) != 4
            || word < -1 || word > 255 || position < 0 || cycle < 1)
          $fatal(1, "sram_flip%0d=%s: expected CYCLE:WORD:BIT:PATH with WORD -1 to 255", n, argument);
        wants = names_of(pattern, wanted);
        for (at = 0; at + wants <= owns; at = at + 1) begin
          match = 1'b1;
          for (k = 0; k < wants; k = k + 1)
            if (!contains(own[at + k], wanted[k]))
              match = 1'b0;
          if (match && flips < 8) begin
            if (position > 63)
              $fatal(1, "sram_flip%0d=%s: bit %0d beyond the 64 bits of %s", n, argument, position, path);
            flip_cycle[flips] = cycle;
            flip_word[flips] = word;
            flip_bit[flips] = position;
            flips = flips + 1;
            at = owns;
          end
        end
      end
    end
  end

  always @(posedge clk) begin : port
    integer k;
    integer a;
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
    edges = edges + 1;
    for (k = 0; k < flips; k = k + 1) begin
      if (edges == flip_cycle[k]) begin
        for (a = 0; a < 256; a = a + 1)
          if (flip_word[k] == -1 || flip_word[k] == a)
            mem[a][flip_bit[k]] <= ~mem[a][flip_bit[k]];
        if (flip_word[k] == -1)
          $display("%m: bit %0d of every word inverted at cycle %0d", flip_bit[k], edges);
        else
          $display("%m: bit %0d of word %0d inverted at cycle %0d", flip_bit[k], flip_word[k], edges);
      end
    end
  end

endmodule
