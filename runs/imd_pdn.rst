Power grid: rails between the east RAMs
=======================================

The grid of ``flow/imd/pdn.tcl`` has Metal1 followpins, TopMetal1 straps
that are the block's supply pins, Metal5 straps over the logic, Metal5
straps across the lying RAMs and TopMetal1 straps across the upright ones.
The first runs (``pdn-01`` to ``pdn-04``, on a throwaway netlist of the real
ports, wrappers and instance names in ``build/flow``) stopped in pdngen:

.. code-block:: none

   [WARNING PDN-0178] Remaining channel (1552.3200, 710.4200) - (1659.8400, 725.9800) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (1838.8800, 370.2200) - (1946.4000, 1039.7200) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Two causes were found, one at a time.

Upright RAM grids off the core pitch
------------------------------------

With a macro grid of its own TopMetal1 straps on each upright RAM, pdngen
left the rails of the 107 um channels between the east RAMs with no
TopMetal1 strap at all. The channels failed whole, and they passed once the
upright grids were removed. Each upright RAM now gets a grid whose straps
continue the core straps exactly (offset from the core origin, same 30 um
pitch), and the channels connect.

The 30 um pitch also serves design review finding DR1: the VDD! band at the
pin face of an upright RAM is 38.8 um wide, so every band is crossed by at
least one VDD strap.

Metal5 straps over the rails
----------------------------

The remaining channels were 15.6 um tall bands around each Metal5 strap. A
dump of the grid made with ``pdn::allow_repair_channels 1`` showed the cause:

.. code-block:: none

   VDD Metal1 y=188.78-189.22          (a rail with no via at all)
   VSS Metal5 y=189.29-190.89          (the strap just above it)

pdngen takes the strap offset as the strap's centre, so the straps sat 0.8 um
off the planned place, over the via stacks of the rails beside them. The
offset is now 5.5 rows and the VDD to VSS spacing 9 rows, which puts every
Metal5 strap in the middle of a row, and ``pdn-06`` builds with no remaining
channel.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - pdn-02
     - RAM grids by instance name, Metal5 straps at 1.6 um
     - 72 remaining channels, PDN-0179
   * - pdn-03
     - no Metal5 straps, upright grids on their own pitch
     - the two east channels whole, PDN-0179
   * - pdn-04
     - no Metal5 straps, upright grids on the core pitch
     - builds
   * - pdn-05
     - as pdn-04 with Metal5 straps placed by their edge
     - bands around every Metal5 strap, PDN-0179
   * - pdn-06
     - Metal5 straps centred in a row
     - builds, no remaining channel

Not yet checked
---------------

The grid has not been through ``check_power_grid``, static IR or the
``signoff`` grid and macros checks, which need the routed database. The
PDN-0110 warnings (48 partial overlaps of a TopMetal1 strap edge with the end
of a RAM stripe, where no via fits) were read and left; they are not
connections the RAM needs, but this is to be confirmed by the grid check.
