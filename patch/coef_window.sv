// ----------------------------------------------------------------------
// coef_window.sv
// Logic of the functional patch: the COEF window mend on the layout's
// RTL
// ----------------------------------------------------------------------
// The layout's RTL is rtl/ with patch/coef_window.diff taken out. Against
// it, rtl/ade_sched.sv adds the register coef_wait and one term of
// snap_hold's next state (specification, section 6.5):
//
//   coef_wait <= (!pending_coef || issue) ? 0 : coef_hold ? coef_wait
//                                              : coef_wait + 1;
//   snap_hold <= (pending_acc & ~issue & (wait_count == 511))
//              | (pending_coef & ~issue & coef_hold);
//
// with pending_coef = win_req & armed & sweep_done & (win_group ==
// GROUP_COEF) and coef_hold = (coef_wait == 224). This module is that
// difference as combinational logic between the database's nets: the
// eight coef_wait flip-flops are laid by patch/functional_patch.tcl, and
// hold_acc is snap_hold's next state in the layout's RTL (the flip-flop's
// D input on the routed database). patch/prove.py shows that the patched
// database's next-state functions are those of the netlist of rtl/.
module coef_window_patch (
    input  logic [7:0] coef_wait,
    input  logic       win_req,
    input  logic       armed,
    input  logic       sweep_done,
    input  logic [1:0] win_group,
    input  logic       issue,
    input  logic       hold_acc,
    output logic [7:0] coef_wait_d,
    output logic       hold_d
);
    localparam logic [1:0] GROUP_COEF = 2'd1;
    localparam logic [7:0] COEF_HOLD  = 8'd224;

    logic pending_coef;
    logic coef_hold;

    assign pending_coef = win_req & armed & sweep_done & (win_group == GROUP_COEF);
    assign coef_hold    = coef_wait == COEF_HOLD;
    assign coef_wait_d  = (!pending_coef || issue) ? 8'd0 :
                          coef_hold ? coef_wait : coef_wait + 8'd1;
    assign hold_d       = hold_acc | (pending_coef & ~issue & coef_hold);
endmodule
