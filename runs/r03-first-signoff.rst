r03: first routed layout and whole sign-off run
===============================================

The placed design of r02 went through clock tree synthesis with post-tree repair at the slow and
fast corners, global and detailed routing on Metal2 to Metal5 with antenna repair, fill and GDS
streaming, and then through a whole ``signoff run signoff/crx.toml`` in both modes at all three
corners (8 cores, 45 minutes, 40 of them in DRC).

Verdict ``SIGNOFF FAIL``, with 25 checks passed. DRC, LVS, routing, antenna, grid, IR drop,
power, equivalence, RTL match, gate simulation, bench, coverage and mutants all passed. These
failed::

    FAIL  structure    fail unread_input: 7 unread inputs not listed under [[allow]]: apb_paddr[0],
                       apb_paddr[1], apb_penable, apb_pwdata[28] ...
    FAIL  crossings    fail unlisted/func: u_apb.request_reg (pclk) to
                       u_apb.u_request_sync.first_stage_reg (clk)
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 6 pins over; worst
                       u_snapshot.u_snap_hi.u_macro/A_DIN[7] 0.6883 ns (at most 0.5952)
                       fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
                       u_tag_fifo.u_tags.u_macro/A_DOUT[45] 89.57 fF (at most 64)
                       fail port_buffers: 10 ports meet logic with no buffer: scan_out[0] ...
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.30506 ns,
                       u_interp_bank.lanes[3].u_on_q.y[3]_reg/Q to u_carrier.integral_6[16]_reg/D;
                       34 of 6117 endpoints miss
                       fail removal/shift/slow_1p08V_125C: -1.6286 ns, presetn to
                       u_presetn_clk_sync.first_stage_reg/RESET_B
                       fail hold/shift/slow_1p08V_125C: -1.3984 ns, u_apb.access_write_data[0]_reg/Q
                       to u_regs.car_lim_hi[0]_reg/D; 166 of 5849 endpoints miss
    ERROR record       no runs/signoff.csv yet

=============================  ===========================
figure                         r03
=============================  ===========================
setup, func, slow              -0.305 ns (34 endpoints)
setup, func, typical / fast    +1.917 / +2.390 ns
hold, func, slow / fast        +0.059 / +0.009 ns
hold, shift, slow              -1.398 ns (bridge crossings)
clock latency, skew (slow)     2.20 ns, 0.51 ns
port-register skew             0.31 ns
power, workload                59.3 mW (clock tree 23.9 mW)
static IR drop                 1.21 mV, 0.10%
utilization after routing      62.8%
wire length                    1.58 m, 220,916 vias
DRC, router violations         0, 0
=============================  ===========================

Diagnosis. The function-mode setup misses all end in the carrier's stage 6, where the Costas sum
of the four lanes is shifted by the gains. The worst path has an ``xnor2_1`` driving 142 fF
across the block (1.41 ns), which sizing after routing can mend. The shift-mode misses come from
constraints: the shift SDC lacked the function SDC's bounds on the bridge crossings and the reset
pins, so pclk-to-clk paths were held to a same-edge hold check at 40 ns. The unread inputs are
the APB address's byte bits, ``apb_penable`` (transfers start in the setup phase) and write-data
bits 31:28, which no register has. The scan outputs were wired straight from the last flop.
The SRAM pins need buffering at the macro: write data arrives with a slow edge over the long
west-bound bus, and one read-data bit drives too much wire.

Not checked: DRC density (not asked for), the SRAMs' insides (the kit's black boxes).
