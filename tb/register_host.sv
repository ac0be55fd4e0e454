// -----------------------------------------------------------------------------
// register_host.sv : four-phase register-port host with checked reads
// -----------------------------------------------------------------------------
module register_host
  import brotli_verifier_tb_pkg::*;
(
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  output logic        csr_req,
  output logic        csr_write,
  output logic [7:0]  csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {READ, WRITE, READ_ALL, CLEAR_ALL} kind_t;

  typedef struct {
    kind_t       kind;
    logic [7:0]  address;
    logic [31:0] data;
  } request_t;

  request_t    requests[$];
  int          issued;
  int          completed;
  logic [31:0] result;
  int          access_count;

  initial begin
    csr_req      = 1'b0;
    csr_write    = 1'b0;
    csr_addr     = '0;
    csr_wdata    = '0;
    issued       = 0;
    completed    = 0;
    access_count = 0;
  end

  // ---------------------------------------------------------------------------
  // One access
  // ---------------------------------------------------------------------------
  // An acknowledge seen while csr_rst_n is low does not end the access, which
  // is held and taken again after the reset. Its window then starts there.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output longint from_ps, output longint to_ps);
    int    waited;
    string kind;

    kind = write ? "write" : "read";

    @(negedge csr_clk);
    csr_write = write;
    csr_addr  = address;
    csr_wdata = data;
    csr_req   = 1'b1;
    from_ps   = now_ps();
    if (write)
      note_write_start(address, data, from_ps);

    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (!csr_rst_n) begin
        waited = 0;
      end else if (csr_ack) begin
        break;
      end else if (++waited > ACK_TIMEOUT_CYCLES) begin
        fatal($sformatf("watchdog: no csr_ack within %0d cycles for the %s of %02h", ACK_TIMEOUT_CYCLES, kind, address));
      end
    end
    read_data = csr_rdata;
    to_ps     = now_ps();
    foreach (csr_resets[reset])
      if (csr_resets[reset].to_ps > from_ps && csr_resets[reset].to_ps < to_ps)
        from_ps = csr_resets[reset].to_ps;

    @(negedge csr_clk);
    csr_req = 1'b0;

    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (!csr_ack || !csr_rst_n)
        break;
      if (++waited > ACK_TIMEOUT_CYCLES)
        fatal("watchdog: csr_ack stays high after csr_req dropped");
    end
    access_count++;
  endtask

  // ---------------------------------------------------------------------------
  // Request service
  // ---------------------------------------------------------------------------
  // Requests are served by this one process, so that every access is checked
  // by the same code and none overlap.
  initial begin
    request_t    request;
    logic [7:0]  addresses[$];
    logic [31:0] data;
    logic [31:0] value;
    longint      from_ps;
    longint      to_ps;

    forever begin
      while (requests.size() == 0)
        @(posedge csr_clk);
      request = requests.pop_front();

      addresses.delete();
      case (request.kind)
        READ_ALL: begin
          addresses = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_MISMATCH_VERDICT, ADDR_MISMATCH_POSITION};
          for (int key = 0; key < KEY_MISMATCH; key++)
            addresses.push_back(counter_address(key / 3, key % 3));
        end
        CLEAR_ALL: begin
          for (int key = 0; key < KEY_MISMATCH; key++)
            addresses.push_back(counter_address(key / 3, key % 3));
          addresses.push_back(ADDR_MISMATCH_VERDICT);
        end
        default:
          addresses.push_back(request.address);
      endcase

      foreach (addresses[index]) begin
        if (request.kind == READ || request.kind == READ_ALL) begin
          access(0, addresses[index], $urandom(), value, from_ps, to_ps);
          check_read(addresses[index], value, from_ps, to_ps);
          result = value;
        end else begin
          data = (request.kind == WRITE) ? request.data : $urandom();
          access(1, addresses[index], data, value, from_ps, to_ps);
          note_write(addresses[index], data, from_ps, to_ps);
        end
      end
      completed++;
    end
  end

  task automatic post(input kind_t kind, input logic [7:0] address, input logic [31:0] data);
    int ticket;

    requests.push_back('{kind: kind, address: address, data: data});
    ticket = ++issued;
    while (completed < ticket)
      @(posedge csr_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Checked accesses
  // ---------------------------------------------------------------------------
  task automatic read(input logic [7:0] address, output logic [31:0] value);
    post(READ, address, '0);
    value = result;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    post(WRITE, address, data);
  endtask

  task automatic check_all();
    post(READ_ALL, '0, '0);
  endtask

  task automatic clear_all();
    post(CLEAR_ALL, '0, '0);
  endtask

endmodule
