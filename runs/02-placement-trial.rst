Placement trial of the three levels
===================================

The first placement of every level on its designed floorplan, with scan flip-flops swapped in after the
floorplan, the chains stitched by place after global placement, clock gates, 5% derates (10% on the
register-file macros), 30 ps setup uncertainty and ideal clocks. The RTL was the lane at eight tile
rows with the selector's first version.

Runs that decided something
---------------------------

==============================  =============  ========  ========  =====  =========  ==============
Run                             Outline (um)   WNS (ps)  TNS (ps)  Hold   Overflow   Utilization
==============================  =============  ========  ========  =====  =========  ==============
Lane, height held at 80 um      236 x 80       not placed                            3:1 outline
Lane, plan's 1.6:1 aspect       165.5 x 104.2  +41.9     0         +21.6  0          50%
Top, first                      429 x 214      -560.7    -29,779   +30.3  458        13.2%
Top, channel and scan fixed     429 x 214      +40.8     0         +24.5  0          13.1%
==============================  =============  ========  ========  =====  =========  ==============

Lane outline. Holding the planned height of 80 um with the synthesized area gave a 3:1 lane, which
would have broken the die's 2:1 aspect. The lane keeps the plan's 1.6:1 aspect and grows in both
directions.

Top, first run. The output partition abutted the east lanes, so the router could not reach its west
pins (458 overflows at global route), and the scan ports were timed at 1 GHz across the die, which
gave the -560 ps paths. A 12 um channel now separates the lanes from the output partition, and the
scan ports carry their shift-mode budget. After the fix the top placed with positive slack and no
overflow.

Result
------

==================  ===============  ============  ============  ========  ========  ========  ======
Level               Die (um)         Placed cells  Utilization   WNS (ps)  TNS (ps)  Hold      LVT
==================  ===============  ============  ============  ========  ========  ========  ======
``ratematch_lane``  156.8 x 98.8     43,669        57.8%         +56.7     0         +21.4     16.7%
``ratematch_output`` 41.0 x 81.5     10,651        63.0%         +90.3     0         +21.3     0.7%
``ratematch_top``   429.0 x 214.4    16,674        13.6%         +71.1     0         +21.5     11.5%
==================  ===============  ============  ============  ========  ========  ========  ======

Utilization is of the row area after placement; the floorplan starts the lane at 51.3% and the output
partition at 57.8%. No super-low threshold cell is used. The flow's own checks found no unconstrained
endpoint and no constraint that matches nothing at any level.

The worst lane paths run through the selector's turbo column walk (25 cells, +57 ps) and from the
lane's parameter register into the selector's bank set-up (22 to 23 cells). The output partition's
worst path runs from a lane buffer's read pointer to its packer (about 20 cells), and the top's from
``m_axis_tready`` into the output partition's port stage (+71 ps) and through the parameter unit's
divider.

.. image:: pictures/ratematch_top_placed.png
   :width: 600

.. image:: pictures/ratematch_lane_placed.png
   :width: 400

Not checked in this run: clock trees, routing, the fast corner and power.
