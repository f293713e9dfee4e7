Tile port budgets
=================

The block's tree and repair (block-route-1) left the tile's results 530 ps short on their
way to the collection queues in the south strip. The routed tile drove ``res_valid`` 900 ps
after its clock edge at SS, because the tile's SDC left 200 ps outside each output and so
allowed the tile up to 770 ps after its registers' mean clock arrival. The queues stand up
to 545 um from tile 0, and six repeaters on that wire took 358 ps after the tree.

tile-budget-1
-------------

We rebuilt the tile on RTL c6c098a with budgets derived from the block's floorplan, in a
scratch copy of the tile's SDC and its own work folder, with the flow hooks of the checkout at 23:33 run
stage by stage (no ECO stage). Inputs got 400 ps outside (the block's clock-to-output,
about 300 um of buffered wire over a fetch set's four tiles, and skew), ``res_credit``
500 ps (it crosses the column from the south strip), and every output 600 ps (the wire to
the south strip, the queue's enable logic and its clock gate's setup, and skew). The tile
then keeps 370 ps after uncertainty for its outputs.

=========================================  =================  ==================
figure at SS                               tile-route-4       tile-budget-1
                                           (200 ps budgets)   (400/500/600 ps)
=========================================  =================  ==================
placed WNS                                 -34.3 ps           -123.4 ps
after the tree and repair, WNS             -0.3 ps            -17.7 ps
routed WNS (extracted)                     +9.8 ps (ECO)      -109.5 ps
``res_valid`` arrival after the clock      900 ps (model)     620 ps
worst ``res_data`` arrival                 --                 676 ps
=========================================  =================  ==================

The outputs met their budget after the tree with placement estimates (``res_valid`` +17.7
ps), but not once routed: the worst paths run from the result queue's head pointer through
the 4 to 1 choice of a 96-bit entry and the choice between the fitted and the lost queue to
the east pins::

  -109.5 u_result.fit_head_q[0]$_SDFF_PN0_/QN -> res_data[48]

The tighter budget alone does not close the tile's side. The result port needs a register
of its own, loaded with the head that leaves next, so that the pins are driven from flops,
or the queues must stand nearer the tiles. Not run on this database: hold at FF, the ECO
stage, the sign-off command and the views.

The budgets in the SDC
----------------------

RTL 8648e20 gave the result port its own register, loaded one cycle ahead with the result
that leaves next, and these budgets went into the committed SDC. The tile built on them at
RTL cd4d448 (tile-route-5 in ``tile-route.rst``) met them with no ECO on a port path. In
its sign-off run the worst output was ``res_data[28]``, 41.7 ps inside its 600 ps at SS,
and its slow view drives ``res_valid`` 455 ps after the clock pin (5 fF), against 620 ps
here.

