// =============================================================================
// hbu_sram_access.sv : access counts reported by the SRAM models
// =============================================================================

package hbu_sram_access;

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------
  localparam int MEMORIES = 9;
  localparam int TOPO0    = 0;
  localparam int TOPO1    = 1;
  localparam int POS0     = 2;
  localparam int POS1     = 3;
  localparam int POS2     = 4;
  localparam int TABLE    = 5;
  localparam int ACC0     = 6;
  localparam int ACC1     = 7;
  localparam int ACC2     = 8;

  longint reads   [MEMORIES];
  longint writes  [MEMORIES];
  string  paths   [MEMORIES];
  int     strays  = 0;
  int     doubles = 0;
  int     slots   [string];

  function automatic string name(int memory);
    case (memory)
      TOPO0:   return "u_topo0";
      TOPO1:   return "u_topo1";
      POS0:    return "u_pos0";
      POS1:    return "u_pos1";
      POS2:    return "u_pos2";
      TABLE:   return "u_table";
      ACC0:    return "u_acc0";
      ACC1:    return "u_acc1";
      default: return "u_acc2";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Instance lookup
  // ---------------------------------------------------------------------------
  // A flat netlist joins the wrapper and macro into one escaped name, and
  // may prefix it, so a wrapper name is found where a part of the path ends.
  function automatic bit boundary(string path, int at);
    byte letter;
    if (at >= path.len()) return 1'b1;
    letter = path.getc(at);
    return letter == "." || letter == "/" || letter == "\\" || letter == " ";
  endfunction

  function automatic int find(string path);
    for (int memory = 0; memory < MEMORIES; memory++) begin
      string wanted;
      wanted = name(memory);
      for (int at = 0; at + wanted.len() <= path.len(); at++) begin
        if (path.substr(at, at + wanted.len() - 1) == wanted && boundary(path, at + wanted.len())) begin
          return memory;
        end
      end
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Count, once per rising clock edge of each macro
  // ---------------------------------------------------------------------------
  function automatic void count(string path, logic enable, logic write);
    int memory;
    if (!slots.exists(path)) begin
      memory = find(path);
      slots[path] = memory;
      if (memory < 0) begin
        strays++;
      end else if (paths[memory] != "") begin
        doubles++;
      end else begin
        paths[memory] = path;
      end
    end
    memory = slots[path];
    if (memory >= 0 && enable === 1'b1) begin
      if (write === 1'b1) begin
        writes[memory]++;
      end else begin
        reads[memory]++;
      end
    end
  endfunction

endpackage
