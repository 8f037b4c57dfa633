Worst paths of layout F5
========================

Sign-off's timing of the final F5 database (run S5), one mode and corner a
session, with its own extraction and 5% OCV. The lines below give the worst
path of each check in ps, and the path excerpt is in ns. Both are read from
``build/signoff/timing/MODE/CORNER``.

.. code-block:: text

   full  SS setup      11.2 ps  u_engine.u_lock_table.flight_key[450]$_DFFE_PP_  ->  u_engine.lock_result[0]$_SDFF_PP0_
   full  SS hold       24.3 ps  u_engine.u_lock_table.pending[808]$_DFFE_PP_  ->  u_engine.u_lock_table.pending[864]$_DFFE_PP_
   full  FF hold        5.1 ps  u_engine.u_lock_table.flight_key[213]$_DFFE_PP_  ->  u_engine.g_side[1].u_side.key_copy[16]$_DFF_P_
   econ  SS setup      83.0 ps  lnk_rsp_ready (input port clocked by lclk)  ->  u_egress.prefetch[0][10]$_DFFE_PP_
   econ  SS hold       24.3 ps  u_engine.u_lock_table.pending[808]$_DFFE_PP_  ->  u_engine.u_lock_table.pending[864]$_DFFE_PP_
   econ  FF hold        5.1 ps  u_engine.u_lock_table.flight_key[213]$_DFFE_PP_  ->  u_engine.g_side[1].u_side.key_copy[16]$_DFF_P_
   shift SS setup    6834.8 ps  erst_n (input port clocked by tclk)  ->  egr_free[5]$_SDFF_PP0_
   shift SS hold       10.8 ps  scan_in[5] (input port clocked by tclk)  ->  u_engine.u_lock_table.retire_count[112]$_SDFFE_PP0P_
   shift FF hold        5.1 ps  u_engine.u_lock_table.flight_key[213]$_DFFE_PP_  ->  u_engine.g_side[1].u_side.key_copy[16]$_DFF_P_

The full-mode setup path is the lock-table compare, as on F3 and F4: a key
copy of an in-flight entry through the XOR and OR reduction of the match and
the result select into ``lock_result``. Its launch clock arrives through the
lock gate 76 ps later than the capture clock through the compare gate
(343.4 ps against 267.5 ps), which the path cannot spare.

.. code-block:: text

   Startpoint: u_engine.u_lock_table.flight_key[450]$_DFFE_PP_
   Endpoint: u_engine.lock_result[0]$_SDFF_PP0_
      0.3434 ^ u_engine.u_lock_table.flight_key[450]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      0.4144 v u_engine.u_lock_table.flight_key[450]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.4492 v _71780_/Y (XOR2x2_ASAP7_75t_L)
      0.6283 v _71787_/Y (OR5x1_ASAP7_75t_L)
      0.7218 ^ place5962/Y (BUFx6f_ASAP7_75t_SL)
      1.1556 v u_engine.lock_result[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
      1.2055 ^ u_engine.lock_result[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     -0.0300   clock uncertainty
      0.0100   clock reconvergence pessimism
     -0.0187   library setup time
      0.0112   slack (MET)

The shift-mode hold path at SS runs from a scan input port to the first flop
of its chain, with the tester's minimum delay of 0 at the mean tclk arrival.
The fast-corner hold path is a register-to-register path that the flow's
hold repair left at its 5 ps margin.
