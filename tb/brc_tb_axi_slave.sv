module brc_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [39:0]  araddr,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           ready_permille,   // arready high in a cycle
  input  int           latency_min,      // AR handshake to first beat
  input  int           latency_max,
  input  int           gap_permille,     // R idle although a beat is due
  input  bit           interleave,       // any due read may send next
  input  int           error_permille,   // beat returned with SLVERR or DECERR
  input  int           stray_permille,   // beat with an ID that has no read
  output int           outstanding
);

  import brc_tb_pkg::*;

  typedef struct {
    logic [4:0]  id;
    logic [31:0] tile;
    longint      due;
    int          beat;
  } read_t;

  read_t  reads[$];
  longint now = 0;
  bit     holding = 0;      // beat on R not yet taken
  bit     holding_stray = 0;
  int     holding_index = 0;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    outstanding = 0;
  end

  function automatic bit id_busy(input logic [4:0] id);
    foreach (reads[index]) begin
      if (reads[index].id == id) return 1'b1;
    end
    return (arvalid && arid == id);
  endfunction

  always @(posedge clk) begin
    int eligible[$];
    int pick;
    read_t entry;

    now = now + 1;

    if (!rst_n) begin
      reads.delete();
      holding = 1'b0;
      holding_stray = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      outstanding = 0;
    end else begin
      // AR
      if (arvalid && arready) begin
        entry.id = arid;
        entry.tile = araddr[39:8];
        entry.due = now + longint'($urandom_range(latency_max, latency_min));
        entry.beat = 0;
        reads.push_back(entry);
      end
      arready <= ($urandom_range(999, 0) < ready_permille);

      // R, the beat just shown
      if (rvalid && rready) begin
        holding = 1'b0;
        if (!holding_stray) begin
          reads[holding_index].beat = reads[holding_index].beat + 1;
          if (reads[holding_index].beat == 16) reads.delete(holding_index);
        end
        holding_stray = 1'b0;
      end

      // R, the next beat
      if (!holding) begin
        eligible.delete();
        foreach (reads[index]) begin
          if (reads[index].due <= now && (interleave || index == 0)) eligible.push_back(index);
        end
        if (eligible.size() > 0 && $urandom_range(999, 0) < stray_permille) begin
          logic [4:0] free_id;
          free_id = 5'($urandom_range(31, 0));
          if (!id_busy(free_id)) begin
            holding = 1'b1;
            holding_stray = 1'b1;
            rid <= free_id;
            rdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
            rresp <= 2'd0;
            rlast <= 1'b0;
            rvalid <= 1'b1;
          end
        end
        if (!holding) begin
          if (eligible.size() == 0 || $urandom_range(999, 0) < gap_permille) begin
            rvalid <= 1'b0;
            rlast <= 1'b0;
          end else begin
            pick = eligible[$urandom_range(eligible.size() - 1, 0)];
            holding = 1'b1;
            holding_index = pick;
            rid <= reads[pick].id;
            rdata <= beat_data(reads[pick].tile, reads[pick].beat);
            rresp <= ($urandom_range(999, 0) < error_permille) ? 2'($urandom_range(3, 2)) : 2'd0;
            rlast <= (reads[pick].beat == 15);
            rvalid <= 1'b1;
          end
        end
      end
      outstanding = reads.size();
    end
  end

endmodule
