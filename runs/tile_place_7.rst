tile_place_7: add pipe's stage 3 and the iterative unit's last cycle
====================================================================

Two RTL changes, neither of which adds a cycle:

* upb_fadd registers the leading-zero count three times, one copy for each half of the normalizing
  shifter and one for the exponent, so that no count bit drives more than 14 shifter inputs. The
  exponent and its range flags are formed for both values of the rounding carry beside the shifter,
  and the carry only selects between them.
* upb_fiter rounds both Q and Q - ulp while the sign of the carry-save remainder resolves, and the
  sign only selects one of the two packed results. The sign no longer drives the quotient select,
  the rounding and the exponent in series. The reciprocal still gives out_valid 15 cycles after
  start.

The arithmetic unit test passed with the new units (fmul 119,738, fadd 116,103 and fiter 100,376
checks, 0 failed, no handshake or latency error).

.. code-block:: text

   u_regfile/add_port_data[7]$_DFF_P_/D     -42.62 (VIOLATED)
   u_fiter  worst endpoint                  +16.43 (residual_sum[4])

   u_fadd/s2_sum[13]$_DFFE_PP_/QN   (35.6, 42.9)   116.6
   _2244_/Y INVx1, top level        (36.8, 69.1)   208.5
   u_regfile/_07597_/Y AO32x1       (33.3, 43.2)   283.0

The iterative unit now meets. The add pipe's result path still fails, but no longer on its logic:
synthesis optimizes across module borders and leaves a few joining inverters at the top level. No
fence admits them, and the three fences span the whole tile width, so such an inverter stands
north of the fences, 26 um from both of its neighbours. That costs about 150 ps of this path.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_place_6
     - tile_place_7
   * - WNS (ps)
     - -58.0
     - -42.6
   * - TNS (ps)
     - -1,132.2
     - -678.5
   * - failing endpoints
     - 43
     - 22, all add_port_data
   * - longest read net (um)
     - 22.0
     - 22.4
