=================
Integration notes
=================

Emporia-EQ is the hard block ``emporia_eq``, the 2x2 receive equalizer of one Wi-Fi
radio. It sits between the FFT block, which drives its tone link on the west edge, and
the decoder, which takes its output link on the east edge. It contains its own 960 MHz
clock source, the baseband PLL ``bbpll`` (instance ``u_pll``) in its southwest corner,
and 16 ``fakeram_256x128`` and 4 ``fakeram_256x64`` macros. The chip carries two
instances, one per radio. These notes give what the chip needs to place, connect, time
and power one instance.

Every measured figure names the run that made it. The release database is the ECO
database of run ``twelfth-route`` (RTL ``5d4a8e5``, flow ``7e77821``, a 482 x 241 µm
core), and the views below are written from it. The block is not signed off (see the
README).
Figures of run ``fifth-route`` (RTL ``471484a``, a 462.8 x 231.4 µm core and no clock
outputs) are given only where they still show the scale, and are marked as such. Figures
that rest on the SRAMs' typical-only views are estimates and are marked so.

Placing the block
=================

The block is a rectangle of about 2:1, west to east, and may only be placed in its own
orientation (R0). Its PLL is fixed in the southwest corner by the PLL's supply bumps, and
the bumps of the whole block are laid out against that corner (see Power). In the release
database (run ``twelfth-route``) the die is 486.324 x 245.430 µm (119,359 µm²) with the
core 2.16 µm in from every edge, and ``u_pll`` is placed in R0 with its lower left corner
at (2.160, 2.180) µm. These figures and the pin table below come from the floorplan, which
the later stages keep. They must be written again with ``make pin-table`` if the final
database is made from another floorplan.

The abstract (``emporia_eq.lef``) has the outline, every signal pin with its layer and
shape on its edge, the supply pins on M8 and M9, and obstructions over the whole block on
M1 to M7. Each obstruction leaves one track pitch free around each pin on the pin's own
layer, so that the chip's router can reach it from outside. Signal pins are 0.24 µm deep
and one minimum width wide (0.024 µm on M4 and M5). The west and east pins are on M4,
the north and south pins on M5.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``fft_clk`` at the south end, then ``tone_valid`` and ``tone_data``, above the PLL
       and its halo
     - M4
   * - east
     - ``dec_clk`` at the south end, then ``out_valid``, ``out_ready`` and ``out_data``
     - M4
   * - south
     - ``ref_clk``, ``rst_n``, ``pll_enable`` and ``pll_trim``, just east of the PLL halo
     - M5
   * - north
     - ``scan_clk``, ``scan_mode`` and ``scan_en`` at the west end, then the
       ``scan_in`` and ``scan_out`` pairs of chains 0 to 15
     - M5

Pin table
---------

.. begin pin table

Run: ``twelfth-route``, ECO database.

The table is written by ``flow/handoff_pins.tcl`` (``make pin-table``) from that
run's database. The die is 486.324 x 245.430 µm and the core
482.004 x 241.110 µm, 2.160 µm in from the die edge. A pin's position is
the middle of its shape along its edge, from the die's southwest corner.

=================  =========  =====  =====  =============
pin                direction  layer  side   position (µm)
=================  =========  =====  =====  =============
``fft_clk``        output     M4     west   40.860
``tone_valid``     input      M4     west   43.596
``tone_data[0]``   input      M4     west   46.284
``tone_data[1]``   input      M4     west   49.020
``tone_data[2]``   input      M4     west   51.708
``tone_data[3]``   input      M4     west   54.444
``tone_data[4]``   input      M4     west   57.132
``tone_data[5]``   input      M4     west   59.820
``tone_data[6]``   input      M4     west   62.556
``tone_data[7]``   input      M4     west   65.244
``tone_data[8]``   input      M4     west   67.980
``tone_data[9]``   input      M4     west   70.668
``tone_data[10]``  input      M4     west   73.404
``tone_data[11]``  input      M4     west   76.092
``tone_data[12]``  input      M4     west   78.828
``tone_data[13]``  input      M4     west   81.516
``tone_data[14]``  input      M4     west   84.252
``tone_data[15]``  input      M4     west   86.940
``tone_data[16]``  input      M4     west   89.676
``tone_data[17]``  input      M4     west   92.364
``tone_data[18]``  input      M4     west   95.100
``tone_data[19]``  input      M4     west   97.788
``tone_data[20]``  input      M4     west   100.476
``tone_data[21]``  input      M4     west   103.212
``tone_data[22]``  input      M4     west   105.900
``tone_data[23]``  input      M4     west   108.636
``tone_data[24]``  input      M4     west   111.324
``tone_data[25]``  input      M4     west   114.060
``tone_data[26]``  input      M4     west   116.748
``tone_data[27]``  input      M4     west   119.484
``tone_data[28]``  input      M4     west   122.172
``tone_data[29]``  input      M4     west   124.908
``tone_data[30]``  input      M4     west   127.596
``tone_data[31]``  input      M4     west   130.332
``tone_data[32]``  input      M4     west   133.020
``tone_data[33]``  input      M4     west   135.708
``tone_data[34]``  input      M4     west   138.444
``tone_data[35]``  input      M4     west   141.132
``tone_data[36]``  input      M4     west   143.868
``tone_data[37]``  input      M4     west   146.556
``tone_data[38]``  input      M4     west   149.292
``tone_data[39]``  input      M4     west   151.980
``tone_data[40]``  input      M4     west   154.716
``tone_data[41]``  input      M4     west   157.404
``tone_data[42]``  input      M4     west   160.140
``tone_data[43]``  input      M4     west   162.828
``tone_data[44]``  input      M4     west   165.564
``tone_data[45]``  input      M4     west   168.252
``tone_data[46]``  input      M4     west   170.940
``tone_data[47]``  input      M4     west   173.676
``tone_data[48]``  input      M4     west   176.364
``tone_data[49]``  input      M4     west   179.100
``tone_data[50]``  input      M4     west   181.788
``tone_data[51]``  input      M4     west   184.524
``tone_data[52]``  input      M4     west   187.212
``tone_data[53]``  input      M4     west   189.948
``tone_data[54]``  input      M4     west   192.636
``tone_data[55]``  input      M4     west   195.372
``tone_data[56]``  input      M4     west   198.060
``tone_data[57]``  input      M4     west   200.796
``tone_data[58]``  input      M4     west   203.484
``tone_data[59]``  input      M4     west   206.220
``tone_data[60]``  input      M4     west   208.908
``tone_data[61]``  input      M4     west   211.596
``tone_data[62]``  input      M4     west   214.332
``tone_data[63]``  input      M4     west   217.020
``tone_data[64]``  input      M4     west   219.756
``tone_data[65]``  input      M4     west   222.444
``tone_data[66]``  input      M4     west   225.180
``tone_data[67]``  input      M4     west   227.868
``tone_data[68]``  input      M4     west   230.604
``tone_data[69]``  input      M4     west   233.292
``tone_data[70]``  input      M4     west   236.028
``tone_data[71]``  input      M4     west   238.716
``scan_clk``       input      M5     north  7.020
``scan_mode``      input      M5     north  9.996
``scan_en``        input      M5     north  13.020
``scan_in[0]``     input      M5     north  33.996
``scan_out[0]``    output     M5     north  48.012
``scan_in[1]``     input      M5     north  62.028
``scan_out[1]``    output     M5     north  76.044
``scan_in[2]``     input      M5     north  90.060
``scan_out[2]``    output     M5     north  104.076
``scan_in[3]``     input      M5     north  118.092
``scan_out[3]``    output     M5     north  132.060
``scan_in[4]``     input      M5     north  146.076
``scan_out[4]``    output     M5     north  160.092
``scan_in[5]``     input      M5     north  174.108
``scan_out[5]``    output     M5     north  188.124
``scan_in[6]``     input      M5     north  202.140
``scan_out[6]``    output     M5     north  216.156
``scan_in[7]``     input      M5     north  230.124
``scan_out[7]``    output     M5     north  244.140
``scan_in[8]``     input      M5     north  258.156
``scan_out[8]``    output     M5     north  272.172
``scan_in[9]``     input      M5     north  286.188
``scan_out[9]``    output     M5     north  300.204
``scan_in[10]``    input      M5     north  314.220
``scan_out[10]``   output     M5     north  328.236
``scan_in[11]``    input      M5     north  342.204
``scan_out[11]``   output     M5     north  356.220
``scan_in[12]``    input      M5     north  370.236
``scan_out[12]``   output     M5     north  384.252
``scan_in[13]``    input      M5     north  398.268
``scan_out[13]``   output     M5     north  412.284
``scan_in[14]``    input      M5     north  426.300
``scan_out[14]``   output     M5     north  440.316
``scan_in[15]``    input      M5     north  454.284
``scan_out[15]``   output     M5     north  468.300
``dec_clk``        output     M4     east   6.540
``out_valid``      output     M4     east   9.036
``out_ready``      input      M4     east   11.580
``out_data[0]``    output     M4     east   14.124
``out_data[1]``    output     M4     east   16.620
``out_data[2]``    output     M4     east   19.164
``out_data[3]``    output     M4     east   21.660
``out_data[4]``    output     M4     east   24.204
``out_data[5]``    output     M4     east   26.748
``out_data[6]``    output     M4     east   29.244
``out_data[7]``    output     M4     east   31.788
``out_data[8]``    output     M4     east   34.332
``out_data[9]``    output     M4     east   36.828
``out_data[10]``   output     M4     east   39.372
``out_data[11]``   output     M4     east   41.868
``out_data[12]``   output     M4     east   44.412
``out_data[13]``   output     M4     east   46.956
``out_data[14]``   output     M4     east   49.452
``out_data[15]``   output     M4     east   51.996
``out_data[16]``   output     M4     east   54.540
``out_data[17]``   output     M4     east   57.036
``out_data[18]``   output     M4     east   59.580
``out_data[19]``   output     M4     east   62.076
``out_data[20]``   output     M4     east   64.620
``out_data[21]``   output     M4     east   67.164
``out_data[22]``   output     M4     east   69.660
``out_data[23]``   output     M4     east   72.204
``out_data[24]``   output     M4     east   74.748
``out_data[25]``   output     M4     east   77.244
``out_data[26]``   output     M4     east   79.788
``out_data[27]``   output     M4     east   82.284
``out_data[28]``   output     M4     east   84.828
``out_data[29]``   output     M4     east   87.372
``out_data[30]``   output     M4     east   89.868
``out_data[31]``   output     M4     east   92.412
``out_data[32]``   output     M4     east   94.908
``out_data[33]``   output     M4     east   97.452
``out_data[34]``   output     M4     east   99.996
``out_data[35]``   output     M4     east   102.492
``out_data[36]``   output     M4     east   105.036
``out_data[37]``   output     M4     east   107.580
``out_data[38]``   output     M4     east   110.076
``out_data[39]``   output     M4     east   112.620
``out_data[40]``   output     M4     east   115.116
``out_data[41]``   output     M4     east   117.660
``out_data[42]``   output     M4     east   120.204
``out_data[43]``   output     M4     east   122.700
``out_data[44]``   output     M4     east   125.244
``out_data[45]``   output     M4     east   127.788
``out_data[46]``   output     M4     east   130.284
``out_data[47]``   output     M4     east   132.828
``out_data[48]``   output     M4     east   135.324
``out_data[49]``   output     M4     east   137.868
``out_data[50]``   output     M4     east   140.412
``out_data[51]``   output     M4     east   142.908
``out_data[52]``   output     M4     east   145.452
``out_data[53]``   output     M4     east   147.996
``out_data[54]``   output     M4     east   150.492
``out_data[55]``   output     M4     east   153.036
``out_data[56]``   output     M4     east   155.532
``out_data[57]``   output     M4     east   158.076
``out_data[58]``   output     M4     east   160.620
``out_data[59]``   output     M4     east   163.116
``out_data[60]``   output     M4     east   165.660
``out_data[61]``   output     M4     east   168.204
``out_data[62]``   output     M4     east   170.700
``out_data[63]``   output     M4     east   173.244
``out_data[64]``   output     M4     east   175.740
``out_data[65]``   output     M4     east   178.284
``out_data[66]``   output     M4     east   180.828
``out_data[67]``   output     M4     east   183.324
``out_data[68]``   output     M4     east   185.868
``out_data[69]``   output     M4     east   188.364
``out_data[70]``   output     M4     east   190.908
``out_data[71]``   output     M4     east   193.452
``out_data[72]``   output     M4     east   195.948
``out_data[73]``   output     M4     east   198.492
``out_data[74]``   output     M4     east   201.036
``out_data[75]``   output     M4     east   203.532
``out_data[76]``   output     M4     east   206.076
``out_data[77]``   output     M4     east   208.572
``out_data[78]``   output     M4     east   211.116
``out_data[79]``   output     M4     east   213.660
``out_data[80]``   output     M4     east   216.156
``out_data[81]``   output     M4     east   218.700
``out_data[82]``   output     M4     east   221.244
``out_data[83]``   output     M4     east   223.740
``out_data[84]``   output     M4     east   226.284
``out_data[85]``   output     M4     east   228.780
``out_data[86]``   output     M4     east   231.324
``out_data[87]``   output     M4     east   233.868
``out_data[88]``   output     M4     east   236.364
``out_data[89]``   output     M4     east   238.908
``ref_clk``        input      M5     south  44.172
``rst_n``          input      M5     south  46.140
``pll_enable``     input      M5     south  48.156
``pll_trim[0]``    input      M5     south  50.172
``pll_trim[1]``    input      M5     south  52.140
``pll_trim[2]``    input      M5     south  54.156
``pll_trim[3]``    input      M5     south  56.172
=================  =========  =====  =====  =============

.. end pin table

Clocks
======

``ref_clk`` is the 40 MHz reference and reaches only the PLL. The PLL multiplies it by
24, and its output passes the clock mux above the PLL halo to become ``clk_bb``
(960 MHz, 1,041.7 ps). The block's constraints create ``clk_bb`` on the PLL's output pin
``u_pll/clk_out``, so no port of the block carries it in. ``scan_clk`` is the 100 MHz
test clock, which the mux selects while ``scan_mode`` is high. ``ref_clk`` and
``clk_bb`` are asynchronous.

Clock outputs
-------------

The FFT block and the decoder run on ``clk_bb``, and the chip can only clock them from
the block's two clock outputs. ``fft_clk`` leaves on the west edge beside the tone pins
and ``dec_clk`` on the east edge beside the output pins. Each is taken from the clock
mux output through a branch of its own and a port buffer, so in scan shift both carry
``scan_clk`` and the neighbors' chains shift with ours. Neither is balanced to the block's
registers.

The port budgets below count from the mean clock arrival *M* of the block's registers,
measured from the PLL output pin. A clock output arrives *L* after the same edge. So the
FFT block and the decoder must each build a clock tree of their own from the pin that adds
*M - L* to the clock, and then their registers see the edge at the block's mean register
arrival. Their trees must give that delay at every corner, within the skew that they
can afford on the link. The project's clock report fails where *M - L* is under
60 ps at any corner.

Both outputs branch off the first trunk buffer after the mux. ``fft_clk`` is the lowest
pin of the west edge, a few µm from the PLL and the mux, so *M - L* is large there (238.2
to 325.5 ps). ``dec_clk`` is the lowest pin of the east edge, about 480 µm from the mux,
and its branch has a repeater every 110 µm, so it leaves the decoder 116.1 ps at FF and
165.6 ps at SS. The decoder's tree must fit in that. The figures below are
``make clock-report`` on the ECO database of run ``twelfth-route``, extracted; the SRAMs'
typical-only views do not enter them.

.. list-table:: Clock outputs, *L* and *M* in ps from the PLL output pin (``func``) or
   the ``scan_clk`` pin (``shift``)
   :header-rows: 1

   * - corner, mode
     - *L* ``fft_clk``
     - *L* ``dec_clk``
     - *M*
     - *M - L* ``fft_clk``
     - *M - L* ``dec_clk``
     - run
   * - SS, ``func``
     - 88.3
     - 248.3
     - 413.9
     - 325.5
     - 165.6
     - ``twelfth-route``, ECO database
   * - TT, ``func``
     - 68.1
     - 203.2
     - 337.7
     - 269.6
     - 134.5
     - ``twelfth-route``, ECO database
   * - FF, ``func``
     - 57.5
     - 179.6
     - 295.7
     - 238.2
     - 116.1
     - ``twelfth-route``, ECO database
   * - SS, ``shift``
     - 211.3
     - 371.2
     - 536.8
     - 325.5
     - 165.6
     - ``twelfth-route``, ECO database
   * - TT, ``shift``
     - 161.3
     - 296.4
     - 430.9
     - 269.6
     - 134.5
     - ``twelfth-route``, ECO database
   * - FF, ``shift``
     - 135.4
     - 257.5
     - 373.6
     - 238.2
     - 116.1
     - ``twelfth-route``, ECO database

The tree misses the block's own insertion limit at SS and TT (439.5 and 360.2 ps against
350) and its skew limit at SS (85.9 ps against 80), which does not change what the
neighbors must do: add *M - L*.

Port timing
===========

Every functional port is registered right at its edge. The budgets are the customer's
and count from *M* at every corner, as the neighbors' trees are balanced to it.

.. list-table::
   :header-rows: 1

   * - port
     - mode
     - budget
   * - ``tone_valid``, ``tone_data``
     - ``func``
     - input delay at most 420 ps after *M*, and at least 0
   * - ``out_ready``
     - ``func``
     - input delay at most 500 ps after *M*, and at least 0
   * - ``out_valid``, ``out_data``
     - ``func``
     - output delay 470 ps before the next edge at *M*, and hold at 0
   * - ``scan_in``, ``scan_out``
     - ``func``
     - as the tone link and the outputs (420 ps and 470 ps)
   * - ``fft_clk``, ``dec_clk``
     - both
     - output delay 0 against ``clk_bb`` (``scan_clk`` in ``shift``), timed at the pin
   * - every port
     - ``shift``
     - 3.0 ns in and out against ``scan_clk``

The block's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on
each output. ``rst_n`` has a bound of one ``clk_bb`` period to the reset synchronizer and
no hold check. ``pll_enable`` and ``pll_trim`` are static.

Timing against the clock outputs
--------------------------------

The chip does not see *M* directly, so the views also give the link ports' timing against
the clock output pins. The tone link is timed against ``fft_clk`` and the decoder link
against ``dec_clk``. For each port, ``emporia_eq_CORNER_clock_ports.csv`` gives the setup
and hold time of an input, or the latest and earliest clock-to-output time of an output,
counted from the rising edge at that clock output pin, with the clock output's early and
late arrival *L*. The figures are measured on the final layout with extracted parasitics
and the 5% derates, without clock uncertainty, and without credit for the clock path that
the port's registers share with the clock output. The inputs are timed without a port
driver, so a driver's own delay is not counted twice.

OpenSTA's model writer cannot express these. It gives setup, hold and clock-to-output
arcs only against clocks that enter the block on a port, and ``clk_bb`` starts at the PLL
pin inside it. It also writes an arc from each clock output to itself, taken from the
generated clock on that port. ``make views`` therefore removes those arcs and adds the
table's figures to each corner's Liberty as scalar arcs against the clock output pins
(``setup_rising`` and ``hold_rising`` on the inputs, ``rising_edge`` on the outputs,
worst of rise and fall). A chip-level timer that reads them must start a clock at each
clock output pin of the instance, for example::

   create_clock -name fft_clk -period 1041.667 [get_pins u_eq/fft_clk]
   create_clock -name dec_clk -period 1041.667 [get_pins u_eq/dec_clk]
   set_propagated_clock [get_clocks {fft_clk dec_clk}]

OpenSTA reads such arcs with a warning (``STA-1212``, a timing group from an output
port), as it does for some of the kit's own cells, and then checks the FFT block's
launch and the decoder's capture against the arcs. No other timer has read them. The
output arcs are scalars taken at the constraints' 10 fF load. The reserved bits
``tone_data[57:48]`` reach no register, so their rows carry "no path" and they get no arc.

For example, take an FFT register whose clock arrives 150 ps after the ``fft_clk`` edge
at the pin, with 60 ps from its clock to its output and 40 ps of wire to ``tone_data[0]``.
Its data reaches the pin 250 ps after the edge. If the table gives that port a setup time
of -170 ps and a hold time of 290 ps, setup is met with 1,041.7 + 170 - 250 = 961.7 ps to
spare, while hold misses by 40 ps. That FFT tree is too short, and with *M - L* it would be
longer and meet both.

.. list-table:: Worst port timing against the clock outputs, in ps
   :header-rows: 1

   * - corner
     - tone link setup / hold at ``fft_clk``
     - ``out_ready`` setup / hold at ``dec_clk``
     - outputs latest / earliest at ``dec_clk``
     - run
   * - SS
     - -2.7 / 196.8
     - 298.5 / 34.7
     - 499.2 / 217.2
     - ``twelfth-route``, ECO database
   * - TT
     - -53.7 / 175.1
     - 197.3 / 44.1
     - 373.3 / 164.3
     - ``twelfth-route``, ECO database
   * - FF
     - -78.6 / 169.3
     - 151.4 / 54.4
     - 306.3 / 132.9
     - ``twelfth-route``, ECO database

Resets
======

``rst_n`` comes from the always-on domain and is asserted asynchronously. The block
releases it through its own reset synchronizer on ``clk_bb``, so the chip need not time
its release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` low
     - 8 ``clk_bb`` cycles, with the PLL locked
     - The core reset asserts within 3 cycles and releases 4 cycles after ``rst_n``
       rises. Every register returns to its reset value, the packet becomes untrained
       and ``out_valid`` is low. The SRAM contents are kept but not used again before
       they are rewritten. The PLL is not reset.
   * - PLL lock low
     - 1 ``ref_clk`` cycle at the PLL
     - The same core reset, held until 4 cycles after the synchronized lock is high
       again.
   * - ``scan_mode`` high
     - 4 ``scan_clk`` cycles
     - The clock mux selects ``scan_clk`` and the core reset follows ``rst_n``. Leaving
       test mode always ends with the full synchronized reset.

While the core reset is asserted, ``out_valid`` is low and tones arriving on the link
are dropped. The first tone taken is the one at the edge after the release. A symbol
that was open or had not left at the reset is lost. The interface description gives the
reset behavior at the ports in full.

PLL straps and lock
===================

``pll_enable`` and ``pll_trim[3:0]`` are static straps from the always-on domain. They
reach the PLL through port buffers only. The trim is passed to the PLL unchanged, and
its meaning is the mixed-signal team's. Lowering ``pll_enable`` stops the PLL, drops its
lock and so resets the core until the PLL has locked again.

The PLL's lock output is valid 300 ps after the ``ref_clk`` edge at SS, TT and FF (its
Liberty views). It enters a two-flop synchronizer on ``clk_bb``, and the core stays in
reset until the synchronized lock is high. The PLL's own lock time is the mixed-signal
team's figure. The behavioral model ``bbpll_model.sv`` locks after 16 reference cycles
(400 ns) and keeps its clock running while it relocks.

Scan
====

The block is full scan with 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Every
flop of the core is a scan flop except the lock synchronizer and the reset synchronizer
with its two release flops. The chains are stitched by location after placement. Chain
*i* takes the *i*-th of 16 vertical strips with equal flop counts, counted from the west
like the port pairs on the north edge. The chains differ in length by one flop at most.
In the release database (run ``twelfth-route``, ECO database) chains 0 and 1 hold 1,357
flops and chains 2 to 15 hold 1,356, 21,698 in all, and ``make scan-shift`` shifts
through every chain on its netlist. The flow's report ``3_scan_chains.rpt``
lists each chain's length, first and last flop.

.. list-table:: Test control at the chip level
   :header-rows: 1

   * - port
     - shift
     - capture
     - functional
   * - ``scan_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_clk``
     - up to 100 MHz
     - up to 100 MHz
     - ignored
   * - ``rst_n``
     - 1
     - core reset while low
     - core reset while low
   * - ``pll_enable``
     - 1, PLL locked
     - 1, PLL locked
     - 1

``scan_en`` goes straight to every scan flop and is not gated by ``scan_mode``, so it
must be held low outside test. While ``scan_mode`` is high, ``scan_clk`` is the core
clock, every clock gate is open, the core reset follows ``rst_n``, and ``fft_clk`` and
``dec_clk`` carry ``scan_clk``. ``scan_in`` is taken at the rising edge of ``scan_clk``
and ``scan_out`` changes after it.

The flops have an inverted output only, and each passes the bit on its scan input to the
next flop inverted. A chain of odd length therefore returns the shifted data inverted.
For example, a 1 shifted into a chain of 1,343 flops leaves it as a 0, while a chain of
1,342 flops returns it as a 1.

To enter test mode, raise ``scan_mode`` with ``scan_en`` low and give at least four
``scan_clk`` cycles before the first shift. The clock mux is a plain AND-OR select, not a
glitch-free one, so ``scan_clk`` should be low and the PLL's clock may give one short pulse
on ``clk_bb``, ``fft_clk`` and ``dec_clk`` while ``scan_mode`` changes. The block does not
depend on that pulse, since its state is shifted in after it and it resets itself on
leaving test mode, but the FFT block and the decoder see it too and must be reset after
test.

``out_valid`` and ``out_data`` follow the shifted data while ``scan_mode`` is high, so the
decoder must ignore the output link in test mode. When ``scan_mode`` falls with ``rst_n``
high, the core reset asserts at once and releases after four ``clk_bb`` edges from the
PLL. ``out_valid`` is low from the first of these edges on, and the first tone is taken at
the edge after the release.

Power
=====

The block has two supply pairs at 0.7 V nominal: ``VDD`` and ``VSS`` for the core and the SRAMs,
and ``VDDPLL`` and ``VSSPLL`` for the PLL. In the abstract they are pins on the M8 and M9
straps. The grid runs from M1 and M2 rails through M5, M6 and M7 straps to M8 and M9.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails on every row, 0.018 µm
   * - M5
     - 0.12 µm, VDD and VSS pairs every 5.4 µm
   * - M6
     - 0.288 µm, pairs every 5.4 µm
   * - M7
     - 0.544 µm, pairs every 10.8 µm
   * - M8
     - 1.6 µm, east to west, pairs every 10 µm
   * - M9
     - 1.6 µm, north to south, four straps of one rail under each bump column

Bump assumption
---------------

The grid has no other feed. It was designed and judged for this bump map, so the chip's
bump map must match it, or the block must be checked again for IR drop.

- VDD and VSS bumps form two interleaved square arrays with 50 µm between the bumps of
  one rail. The VDD array starts 25 µm and the VSS array 50 µm from the core's southwest
  corner in both x and y, so each VSS bump sits in the middle of four VDD bumps.
- Every bump is a 16 µm square pad on the M9 straps of its rail. Four 1.6 µm straps run
  north to south under each column of pads, 4 µm apart, and the pad lands on all four.
- A VDD or VSS bump whose pad would reach into the PLL or its 4 µm halo is left out.
- VDDPLL and VSSPLL have one bump each above the PLL, at a quarter and three quarters of
  its width and at half its height, on M9 straps of their own that drop to its M8 pins.

``emporia_eq_bumps.csv`` among the hand-off views gives every bump's net, center and pad
size in µm, in the die's coordinates. Sign-off takes every M8 to M9 via of a rail under a
pad as a source, since the pad shorts the straps beneath it. Those points stand in
``signoff/emporia_eq_bumps.toml``, which ``make bump-sources`` writes from a database and
its bump map. ``make views`` fails when the file no longer matches the database. The
release database's floorplan has 49 VDD bumps, 36 VSS bumps and one bump
each for VDDPLL and VSSPLL.

Power and IR drop
-----------------

Sign-off takes the logic power over the part of the ``drain_overlap`` testbench run in
which a data symbol arrives while the lanes drain the previous one (6,920 to 9,039 ns),
because that is the load that the grid carries for microseconds at a time. The SRAMs are
taken at 2.0 mW for each 256x128 and 1.2 mW for each 256x64, accessed every cycle, on top
of the kit model's own clock energy, and the PLL at 4 mW on its own supplies. These rest
on the SRAMs' typical-only views and the specification's macro figures, so every figure
below is an estimate. The IR-drop limit is 2% (14 mV at 0.7 V) on each net, and it is
the block's own. Where the chip's package and bump drop add to it, the chip's budget
must leave the block its 2%.

.. list-table::
   :header-rows: 1

   * - figure (estimate)
     - run ``fifth-route``
     - ``twelfth-route``, ECO database
   * - power at TT in the window
     - 157.3 mW, 96.0 mW of it in the macros
     - 164.0 mW, 96.3 mW of it in the macros
   * - IR drop VDD
     - 1.10% (7.67 mV)
     - 0.90% (6.31 mV)
   * - IR drop VSS
     - 1.09% (7.62 mV)
     - 1.08% (7.54 mV)
   * - IR drop VDDPLL
     - 0.29% (2.05 mV)
     - 0.29% (2.05 mV)
   * - IR drop VSSPLL
     - 0.15% (1.08 mV)
     - 0.15% (1.08 mV)

The ``fifth-route`` figures are those of a smaller core with the same grid and bump
pitch. Sign-off took the ``twelfth-route`` figures statically, with ideal supplies at the
392 VDD, 288 VSS and 8 points each of VDDPLL and VSSPLL in its power sources. The worst
VDD drop lies at ``clock_tap_70`` near (344.8, 159.6) µm, the worst VSS drop at the SRAM
``u_erasure/g_half[0].g_part[0].u_sram`` near (422.3, 22.9) µm, and the VDDPLL and
VSSPLL drops at ``u_pll``.

Keep-outs and routing layers
============================

The block's signals use M1 to M7, and M8 and M9 carry only its power. At the chip level,
nothing may be routed over the block on M1 to M7, which the abstract's obstructions
enforce, and the chip's own M8 and M9 may only connect to the block's supply straps,
since the bumps sit right above them. Inside the block, no cell is placed within 4 µm of
the PLL, a routing blockage on M1 to M7 covers the PLL and its halo, and the core grid
stops at the halo. The PLL's signal pins are on its north edge on M4, and the block
connects them itself.

The PLL sits 2.16 µm in from the block's west edge and 2.18 µm in from its south edge, so
its 4 µm halo reaches about 1.8 µm beyond the block's outline. A neighbor placed against
the block's southwest corner must keep its cells and wires out of that band, over 34.2 µm
of the west edge and 42.2 µm of the south edge from the corner.

Hand-off views
==============

``make views`` writes the views from the final database of ``make signoff`` into
``build/views``. The block is timed at three corners of the kit's libraries: SS
(0.63 V, 100 °C), TT (0.70 V, 25 °C) and FF (0.77 V, 0 °C).

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``emporia_eq.gds``
     - the layout, with the SRAMs and the PLL placed as empty cells that the chip's GDS
       merge fills from their owners' layouts
   * - ``emporia_eq.v``
     - netlist of the final database, SRAMs and PLL as instances, without taps, fillers
       and decaps
   * - ``emporia_eq.lef``
     - abstract, as described under Placing the block
   * - ``emporia_eq_pins.rst``, ``emporia_eq_macros.csv``
     - the pin table above and the places of the PLL and SRAMs, from the same database
   * - ``emporia_eq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the ``func`` mode, one a corner, with the arcs against the clock
       outputs
   * - ``emporia_eq_SS_clock_ports.csv``, ``_TT``, ``_FF``
     - port timing against the clock outputs
   * - ``emporia_eq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, one a corner
   * - ``emporia_eq_func.sdc``, ``emporia_eq_shift.sdc``
     - constraints of each mode as the timer read them at SS, port drivers included
   * - ``emporia_eq_bumps.csv``
     - the bump map
   * - ``bbpll.lef``, ``bbpll_ss.lib``, ``_tt.lib``, ``_ff.lib``, ``bbpll_model.sv``
     - the PLL's abstract (36 x 28 µm, signal pins on its north edge on M4, supplies on
       M8), its timing views and its behavioral model

Each corner is written in an OpenROAD session of its own that reads only that corner's
cell, SRAM and PLL libraries. With several corners loaded, the model of the fast corner
would get the slow corner's clock-to-output and hide hold misses at the chip level. The
models are timed from a copy of the mode's constraints without ``set_driving_cell``,
because the model writer would count a port driver's delay into every arc from that
port. The hand-off SDC gets the drivers back. The kit has one set of extraction rules,
so the three SPEF files hold the same values. A model's area is the sum of the cells' and
macros' areas, not the die's.

``make views`` ends with ``scripts/check_views.py``, which fails on a missing or empty
view, a view older than the database, or a view whose ports differ from the netlist's
(LEF, Liberty, SPEF, GDS labels, the pin table, and every port that an SDC names). It also
holds the abstract's supply pins to M8 and M9 and its signal pins to the edges, finds the
PLL in the GDS where the database has it, and checks the PLL's views against the
requirements' figures: 36 x 28 µm, signal pins on the north edge on M4, supplies on M8,
Liberty at the kit's three corners with lock 300 ps after ``ref_clk``, and a model whose
lock and 24-times clock are simulated in Icarus. ``make views-check-fails`` shows that
it rejects a bad input of each kind.

What was not checked
====================

- The views were made by ``make views`` from the ECO database of run ``twelfth-route``,
  and ``scripts/check_views.py`` passed on them (the ten reserved ``tone_data[57:48]`` bits
  have no path). The block is not signed off, so a later database will replace them.
- The arcs against the clock outputs were read at the chip level only in OpenSTA, on a
  small netlist with one FFT and one decoder register around the stand-in's model. No
  chip-level timing has been run, and no other timer has read the Liberty.
- The timing models are of the ``func`` mode only. At the chip level the ``shift`` mode
  rests on the hand-off SDC's 3.0 ns budgets.
- The GDS holds the SRAMs and the PLL as empty cells, so the block's DRC and LVS do not
  cover their layouts or the merge.
- The abstract has no antenna figures on its pins.
- The SRAM views are typical-only. Timing through the SRAMs, the power and the IR drop
  are estimates, and the SRAMs carry a 10% derate for it.
- The PLL views carry one figure at every corner, from the requirements, and no power.
- The behavioral PLL model runs at 1,042 ps, the nearest picosecond to 1,041.7 ps, and
  holds no phase to ``ref_clk``.
