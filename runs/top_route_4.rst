top_route_4: port budgets against a register, and no noise cures
================================================================

Sign-off of top_route_3 read rs_tready into the packer at -38.3 ps where the flow read +1.8 ps.
Both time the port from the registers' mean clock arrival, through the reference pin that
``at_mean_arrival`` chooses, and the flow's SDC named an SRAM clock pin there:

.. code-block:: text

   set_input_delay 425.0000 -clock [get_clocks {core_clk}] -max -add_delay
     -reference_pin [get_pins {u_node_store\/g_macro[3].u_sram\/u_macro/clk}] [get_ports {rs_tready}]

The SRAM views carry no ``is_macro_cell``, so the router's timer counted the SRAM clock pins
among the registers. Sign-off leaves macros out and chose a crossbar register, whose clock
arrives about 40 ps after that SRAM pin, so every port path lost that much between the flow and
sign-off. The flow's fast-corner hold repair had also padded these paths for the early
reference: six hold buffers stood between the packer's AND-OR gate and rs_tdata[114], where
sign-off's hold slack at FF was 72.9 ps. The layout now reads copies of the SRAM views with the
attribute added, and the reference at the tree became u_scoreboard/slot_high[186].

The same run showed where the overflow of top_route_3 came from. Global routing ended 92 tracks
over, and the repair at that stage then inserted 30,487 buffers, nearly all of them the router's
noise cures on nets into and over the tiles, which no limit asks for:

.. code-block:: text

   [INFO RSZ-9972] Found 22861 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 30487 buffers in 25593 nets.

Setup went from +14.8 ps after the tree to -561 ps, and the incremental routes after the repairs
left 5,772 tracks over. The cures are now off at the top (tools/README.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_3
     - top_route_4
   * - reference pin of the port budgets
     - SRAM clock pin
     - register
   * - buffers of repair_design at global route
     - 30,487
     - 136
   * - global route overflow at the end of the stage (tracks)
     - 5,772
     - 2,250
   * - flow setup after the ECO (ps)
     - +1.8
     - +1.9
   * - flow hold after the ECO (ps)
     - +10.1
     - +13.3
   * - sign-off setup, func SS (ps)
     - -38.3
     - +0.4
   * - sign-off hold, func FF (ps)
     - +10.3
     - +6.4
   * - cells, and their area (um2)
     - 126,108, 16,249.8
     - 94,979, 13,384.6

The sign-off figures of top_route_4 come from ``signoff run --only slack,clocks,electrical``.
Every slack item passed, and so did electrical; the worst setup path is rs_tready into
u_packer/send_next[0]. The remaining overflow stood mostly on the horizontal layers M4 and M6
in the band, which top_route_5 takes up. Hold buffers still make 18,563 of the cells, most of
them on the crossbar's data and scan inputs. We did not trace them further in this run.
