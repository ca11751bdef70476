Early macro clock
=================

The plan clocks every macro about 50 ps ahead of the registers around it,
from a branch off the trunk, which meets the macros' 50 ps hold with fewer
buffers and gives the read paths the same time. The tree builder does the
opposite. In the first slice tree the history macros were clocked after the
registers that drive them::

  205.09 ^ u_history.g_pair[0].g_macro[0].addr[0]$_DFF_P_/CLK
  238.51 ^ u_history.g_pair[0].g_macro[0].u_macro.u_macro/clk

Moving each macro onto a buffer hung from the existing tree, at the level
nearest the target, made matters worse. Every new load slowed the trunk for
the macros handled after it, and the macros ended up to 100 ps late.

The flow now takes the macros' clock pins off the clock net before the tree
is built, and gives them a branch of their own from the clock port once the
register tree stands (``flow/macro_clock.tcl``): a delay chain at the port, a
driver at the centre of the macros and one buffer at each macro. The chain
grows one buffer at a time until the mean macro arrival reaches the mean
register arrival less ``macro_clock_lead``.

With BUFx4 at the macros the branch was too slow, because a fakeram clock pin
loads 25 fF and the regfile's two clock pins 50 fF::

  1   25.34   85.29   94.84  232.74 ^ macro_clock_leaf_0/Y (BUFx4_ASAP7_75t_L)
  2   50.54  163.99  133.01  270.91 ^ macro_clock_leaf_8/Y (BUFx4_ASAP7_75t_L)

BUFx12 at the macros and in the chain, with a BUFx16f driver, gave the
figures below.

=====================  =============  ==================  ===================
Run                    Registers      History macros      Sum macro or buffer
=====================  =============  ==================  ===================
slice, stock tree      205 to 250 ps  lead -33 ps         lead -33 ps
slice, BUFx4 branch    238 ps         lead 5 to 16 ps     lead -37 ps
slice, BUFx12 branch   249 ps         lead 36 to 52 ps    lead 15 ps
demod, BUFx12 branch   276 ps         lead 37 to 42 ps    (no sum macro)
=====================  =============  ==================  ===================

The sum macro stays only 15 ps ahead, because it lies at the east edge, far
from the driver at the centre of the history row. Its read path has room
(the routed slice met setup by 12 ps), so no separate branch was added. The
figures are from placement parasitics at SS and rest on the macros' typical
timing, so they are estimates.
