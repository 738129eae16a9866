Both levels: registers held at LVT
==================================

Synthesis maps every register and latch to LVT, the first Vt it is given (R12). The final netlists
of ``lane-4`` and ``top-6`` held RVT scan flops nonetheless: the repair inside timing-driven global
placement resized them, and the flow's own repairs later resized the lockup latches the same way::

   build/ccu_lane/pnr/2_pdn.def     1716 SDFHx1_ASAP7_75t_L
   build/ccu_lane/pnr/3_place.def   1606 SDFHx1_ASAP7_75t_R, 106 SDFHx2_ASAP7_75t_R, ...

RVT and SLVT flops and latches are now dont-use at every stage, so the registers keep the
clock-to-output that the plan's budgets assume. The figures below are the flow's final reports and
the project's insertion script, before sign-off; the builds before and after differ only in this
setting.

===============================  ====================  ====================
Flow, final reports              RVT flops (top-8)     LVT flops
===============================  ====================  ====================
``ccu_lane`` setup at SS         +90 ps                +143 ps
``ccu_lane`` hold at FF          +15 ps                +16 ps
``ccu_lane`` placed cells        10,472                10,977
``ccu_top`` setup at SS          +122 ps               +105 ps
``ccu_top`` hold at FF           +12 ps                +12 ps
``ccu_top`` placed cells         34,542                35,730
``clk_core`` latest sink, SS     569.3 ps              559.7 ps
===============================  ====================  ====================

The faster clock-to-output costs hold buffers: 505 more cells in the partition and 1,188 at the top.
Leakage rises too. The sign-off figures of the LVT layouts are in runs ``lane-5`` and ``top-9``.
