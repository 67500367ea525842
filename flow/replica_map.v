// replica_map.v        Maps registers marked replica straight to a library flop
//
// Generic synthesis merges registers with equal inputs. A register copied on
// purpose, to cut a fanout, carries the replica attribute in the RTL; flow/synth.tcl
// maps it here, before the generic script, to a library cell that is not merged.
module \$dff (CLK, D, Q);
    parameter WIDTH        = 1;
    parameter CLK_POLARITY = 1;
    input              CLK;
    input  [WIDTH-1:0] D;
    output [WIDTH-1:0] Q;
    generate
        if (WIDTH != 1 || CLK_POLARITY != 1) begin : g_unsupported
            wire _TECHMAP_FAIL_ = 1;
        end else begin : g_flop
            sky130_fd_sc_hd__dfxtp_1 _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
        end
    endgenerate
endmodule
