Engine placement (e01 to e03)
=============================

The top ``rce_engine`` with eight copies of the tile's abstract, through
detailed placement at the slow corner, ideal clock in the top.

e01 and e02: the tile's timing view
-----------------------------------

The first runs missed by -376 ps (e01, with the tile still at 12 entries) and
-238 ps (e02). Every failing path ended at a tile input pin, and the report
showed the tile view's clock insertion subtracted from the required time:

.. code-block:: none

   861.0 ^ g_tile[0].u_tile/core_clk (rce_tile)
  -387.0  474.0   macro clock tree delay
  -247.9  226.1   library setup time
  -238.0   slack (VIOLATED)

The view was written from the placed tile, where the clock net is one
unbuffered net to 5,500 flops, and ``write_timing_model`` took its wire delay
as the clock tree (a ``max_clock_tree_path`` of 757 ps). Unsetting the
propagated clock did not remove it, so the tile's view is now written after
its clock tree (r05), as a chip team would hand it over.

e01 also showed ``scan_en`` into every tile as the worst path. The flow's SDC
now leaves the test pins' setup to the shift mode.

e03: met at placement
---------------------

With the view from the tile's built tree, the top placed at 38,062 instances
(8,168 of them tap cells, 8 tile copies) with a worst setup slack of +4.4 ps
and no negative slack. The worst paths are the request crossbar's pointer
update between core ports (+4.4 ps), the response dispatch from the east strip
to the far tiles (+7.2 ps and +13.2 ps), and ``core_rsp1_ready`` into the
output stage (+36.6 ps).

.. code-block:: none

     4.4  g_port[0].u_port/read_slot_q -> g_port[2].u_port/read_slot_q
     7.2  u_rsp_ingress/edge_word_q[98] -> g_tile[0].u_tile/dsp_tag[8]
    13.2  u_rsp_ingress/select_q[0] -> g_tile[4].u_tile/dsp_data[39]
    36.6  core_rsp1_ready -> g_port[1].u_port/head_full_q

The engine as placed is 8 x 29,236 + 38,054 = 271,942 instances, 27% over
the planned 214,000 at the smallest table depth. The tile's own count is 17%
over its estimate (about 4,800 inverters come from the QN-only flops), and the
top's own cells are about 29,900 with taps, against an estimate of 14,000: its
AHB configuration copies (about 1,000 flops) and the output stages were not in
the estimate.

Not run: clock tree of the top, routing, hold, IR, DRC. The tile view carries
the tile's clock latency, which the top's tree must balance; with an ideal
clock in the top the margins above are only a guide.
