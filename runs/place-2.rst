place-2
=======

With the core inset from the die, the placed design failed the flow check on
its SRAMs:

::

    Illegal macro: u_data_buffer.g_set\[0\].g_bank\[0\].u_sram.u_ram FIRM
    ...
    illegal_macros 5

The five north SRAMs were asked for at y = 77.880 um, so that their tops met the
core top at 119.880 um. ``place_macro`` moved each by 24 nm to put its M4 pins on
the tracks, which lifted the tops to 119.904 um, past the core. The SRAM
placement's own log showed the request:

::

    Placing u_data_buffer.g_set\[0\].g_bank\[0\].u_sram.u_ram (A0) at 23.024 77.880 MY

The placement script now steps a north SRAM down by one M4 pitch (48 nm) until
it lies inside the core, which puts the tops at 119.856 um, 24 nm under the core
edge. The floorplan check also tests that every SRAM lies inside the core.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - illegal macros
     - 5
     - 0
   * - north SRAM tops (um)
     - 119.904
     - 119.856
