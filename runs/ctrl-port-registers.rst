Controller output ports after the register block mend
=====================================================

The mended RTL (owner copy in the tag entry, in-flight requests in the
register refusals, 32-bit error counters) left the controller's logic paths
much as they were, but its first layout, R20a, missed the output budget on 218
ports after the routed ECO. R11 had met it with 1.6 ps to spare on the same flow.

Cause
-----

Every failing port was a tag row bit, ``bank_tw_row``, launched by a register
that the tree builder had hung on a BUFx4 leaf below a leaf, 45 to 55 ps after
the mean arrival from which the 688 ps output budget counts. The budget leaves
145 ps inside the controller, and a small flop and its output inverter take 86
ps of it. The builder had spent its 25 ps of skew on the inputs of these
registers, whose setup paths from ``bank_tr_age`` kept 23 to 48 ps in R20a::

   ^ clkbuf_leaf_83_clk/Y (BUFx12f_ASAP7_75t_SL)        197.1
   ^ clkbuf_leaf_401_clk/Y (BUFx4_ASAP7_75t_SL)         241.4
   v u_lookup.bank_tw_row[83]$_DFF_P_/QN              298.2
   ^ bank_tw_row[83] (out)                            328.2
     data required time                               317.0
     slack (VIOLATED)                                 -11.2

Trials
------

K1 turned on the bank's port register step in the controller's ECO. It
upsized 190 registers, which loaded the small leaves further, and after the new
routes the worst port missed by more. K2 first gave the leaf buffers of the late
registers the tree's largest buffer; that raised the parent leaf's load, and the
leaf of the worst register was refused because its registers' inputs would have
lost setup. K3 bounded the controller's tree to 15 ps of skew, so that the
builder no longer parks these registers late, and kept K2's ECO.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - R20a
     - flow of R19
     - -11.2
     - -968.1
     - 9.9
   * - K1
     - port registers upsized or moved after the route
     - -20.6
     - -158.4
     - 1.8
   * - K2
     - K1, with the late leaves' buffers upsized first
     - -18.3
     - -83.9
     - -2.0
   * - K3
     - K2, tree skew bound at 15 ps
     - -1.5
     - -7.5
     - 10.9

K3's settings became the controller's flow. A bound of 10 ps gave K3's tree
exactly, so the bound is not what limits it now. The leaf upsizing also runs in
the bank's ECO, which missed by 2.5 ps instead of 3.8 ps with it. These are the
flow's own figures on its extracted wires; the sign-off runs of the new layout
give the judged figures.
