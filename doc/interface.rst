.. ------------------------------------------------------------------------------
.. interface.rst        Ports, formats, registers and reset behaviour of cdm
.. ------------------------------------------------------------------------------

==========================
Spittal-CDM: cdm interface
==========================

The ``cdm`` block receives a pose and catalog tile once per frame on the command stream, a 512 x 512 frame
of 8-bit pixels on the pixel stream, and returns one 64-bit record per listed crater window and one
end-of-frame record on the match stream. Configuration and status move over a serial register ring on its
own clock. Everything a verification engineer needs to predict the outputs from the inputs is given here.
The algorithms behind the record contents are defined in the specification, section 4.

1 Ports
=======

Every data port is registered inside the block. Outputs come straight from flip-flops. Inputs are captured
into a two-entry skid buffer, so each ``*_tready`` is a flip-flop output too.

Table 1 lists the ports.

================  ===  =====  ==========  ====  ==============================================
Port              Dir  Width  Clock       Edge  Function
================  ===  =====  ==========  ====  ==============================================
``clk``           in   1      (source)    S     Core clock, 75 MHz
``rst_n``         in   1      async       S     Core reset, active low
``pix_tdata``     in   32     clk         W     Four pixels, byte 0 leftmost
``pix_tvalid``    in   1      clk         W     Pixel beat valid
``pix_tready``    out  1      clk         W     Pixel beat accepted
``pix_tuser``     in   1      clk         W     First beat of a frame
``pix_tlast``     in   1      clk         W     Last beat of a row
``cmd_tdata``     in   32     clk         N     Command word
``cmd_tvalid``    in   1      clk         N     Command word valid
``cmd_tready``    out  1      clk         N     Command word accepted
``cmd_tlast``     in   1      clk         N     Last word of a command
``match_tdata``   out  64     clk         E     Match record
``match_tvalid``  out  1      clk         E     Record valid
``match_tready``  in   1      clk         E     Record accepted
``match_tlast``   out  1      clk         E     End-of-frame record
``ring_clk``      in   1      (source)    S     Ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``    in   1      async       S     Ring reset, active low
``ring_in``       in   1      ring_clk    S     Serial data into the ring
``ring_out``      out  1      ring_clk    S     Serial data out of the ring
``ring_shift``    in   1      ring_clk    S     Shift the ring by one bit
``ring_capture``  in   1      ring_clk    S     Load the status copy into the ring
``ring_update``   in   1      ring_clk    S     Copy the ring into the configuration
``scan_en``       in   1      (static)    S     Scan shift enable
``test_mode``     in   1      (static)    S     Test mode
``scan_in``       in   8      clk, ring   S     Scan chain inputs (chain 7 on ``ring_clk``)
``scan_out``      out  8      clk, ring   S     Scan chain outputs
================  ===  =====  ==========  ====  ==============================================

``scan_en`` and ``test_mode`` are held low in functional operation. In the RTL the scan outputs are tied
low. The chains are inserted by the physical flow.

2 Streams
=========

All three streams follow AXI4-Stream. A beat transfers on a rising edge of ``clk`` where ``tvalid`` and
``tready`` are both high. ``tready`` may be low for any number of cycles, and the block never takes back a
``tvalid``. No port accepts a transfer while the logic behind it is in reset, and after a core reset the
pixel and command ports stay closed until the first configuration transfer from the ring has landed
(section 6).

2.1 Pixel stream
----------------

A frame is 512 rows of 128 beats. Byte *b* of a beat in column word *c* is pixel *x* = 4 *c* + *b* of its
row. ``pix_tuser`` marks the first beat of a frame and ``pix_tlast`` the last beat of a row.

The rules below decide where frames and rows end.

- A row ends at its ``pix_tlast`` or after 128 beats, whichever comes first. A row is received whole when
  its 128th beat carries ``pix_tlast``. Any other row is bad.
- A frame ends after the last beat of its 512th row, at its first bad row, or at a beat with ``pix_tuser``
  (which becomes the first beat of the next frame).
- After a bad row, beats are taken and dropped up to the next beat with ``pix_tuser``.
- Outside a frame, beats without ``pix_tuser`` are taken and dropped, one a cycle; the first of them after a
  frame that ends with a row's 128th beat can wait one cycle.
- A beat with ``pix_tuser`` is taken into the port's two-beat input buffer, except where the last rule holds
  it at the port, and waits there, with at most one beat after it, while a frame is being finished, a command
  is still arriving (section 2.2), or the previous frame's records are being sent.
- Within a frame, a beat waits at the port (``pix_tready`` low) while the strip slot of its row is still
  needed by a window. A beat with ``pix_tuser`` that comes where a row would start waits in the same way, for
  the slot of that row. ``pix_tready`` rises in the second cycle after the last window that needs the slot
  finishes (*cdm specification*, section 5.2).

A frame is *short* when any of its rows is missing or bad. Row *r* counts as received only if every row
before it was received whole.

2.2 Command stream
------------------

A command is one header word followed by 15 pose words and four catalog words for each crater. Bit 31 is
set in the header and clear in every other word. Table 2 gives the header.

=========  =============================================================
Bits       Field
=========  =============================================================
31         1 (header marker)
30:16      reserved, ignored
15:8       ``tag``, echoed in the end-of-frame record
7:0        ``count``, number of craters *N* (0 to 128)
=========  =============================================================

Table 3 gives the words after the header. Pose and catalog values are two's complement in bits 23:0, and
bits 30:24 are ignored. The covariance and radius words use bits 15:0 only. *k* counts craters from 0.

============  ==========================  ==========================================
Word          Field                       Format
============  ==========================  ==========================================
1 to 9        R00 R01 R02 R10 ... R22     rotation, tile to camera, Q1.22 signed
10 to 12      tx ty tz                    camera position in the tile, signed integer
13            Sxx                         pose covariance, bits 15:0, unsigned, 1/16 px^2
14            Sxy                         bits 15:0, signed, 1/16 px^2
15            Syy                         bits 15:0, unsigned, 1/16 px^2
16 + 4k       X                           crater centre, signed integer
17 + 4k       Y                           signed integer
18 + 4k       Z                           signed integer
19 + 4k       r                           rim radius, bits 15:0, unsigned, 1/16 unit
============  ==========================  ==========================================

A command is complete when ``cmd_tlast`` comes on word 16 + 4 *N* - 1 (word 15 for *N* = 0) and *N* is
at most 128. The rules below cover every other case.

- Taking a header invalidates the stored command. If that command had not been used by a frame, the
  *overwritten* counter counts it.
- A header that arrives while a command is open discards the open command (counted as *discarded*) and
  opens a new one.
- ``cmd_tlast`` on any word but the last (the header included) discards the command, and so does the last
  word without ``cmd_tlast``. A header with *N* above 128 invalidates the stored command and is discarded at
  once. Words are then dropped up to the next header.
- Words with bit 31 clear are dropped while no command is open, for example after a core reset.
- A complete command becomes the stored command and is counted as *accepted*. It is valid until a frame
  uses it or the next header arrives.
- While the ports are open, ``cmd_tready`` is high, except from the second cycle of a frame's projection
  (phase B) to the first cycle after it, and for one cycle when a header discards an open command. A word
  taken in the first cycle of B waits in the input buffer until B ends.

A frame starts, and uses the stored command, at the first rising edge that comes after the one that takes
its first beat, two or more edges after the one that takes the previous end-of-frame record, and at which no
command is open. A command is open from the edge after the one that takes its header to the edge after the
one that takes the word that completes or discards it, and one edge longer when a later header discards it.
A header taken before the frame's start edge therefore counts as an open command, and the frame waits until
that command completes or is discarded. A header taken at the frame's start edge or later waits in the input
buffer until B ends. A frame that finds no valid command is *stale*: its pixels are taken and dropped, and it
produces only the end-of-frame record.

2.3 Match stream
----------------

For every frame the block sends one record for each listed window, in list order (section 4.2 of the
specification), then one end-of-frame record with ``match_tlast`` high. Table 4 gives the window record.

=======  ==============  ============================================================
Bits     Field           Meaning
=======  ==============  ============================================================
63:62    kind            0
61:60    result          0 matched, 1 rejected, 2 no detection, 3 rows missing
59:53    crater          catalog index of the window's own crater
52:46    matched         catalog index of the nearest prediction (0 for results 2, 3)
45:33    x               detected centre, 1/16 px (0 for results 2, 3)
32:20    y               detected centre, 1/16 px (0 for results 2, 3)
19:8     score           best score / 16, limited to 0 to 4095 (0 for result 3)
7:0      support         consistent partners, limited to 255 (0 unless tentative)
=======  ==============  ============================================================

Table 5 gives the end-of-frame record.

=======  ==============  ============================================================
Bits     Field           Meaning
=======  ==============  ============================================================
63:62    kind            3
61       stale           no valid command at the frame's first beat
60       short           the frame was short (section 2.1)
59:52    tag             header tag of the command used (0 when stale)
51:45    listed          windows listed, 0 to 64
44:38    matched         records with result 0
37:30    unlisted        craters of the command not listed, 0 to 128
29:16    reserved        0
15:0     frame           frame number since core reset, from 0, wrapping
=======  ==============  ============================================================

3 Ring
======

The ring is a 128-bit shift register ``ring_sr`` on ``ring_clk``. On a rising edge of ``ring_clk`` the
controls act in this order of priority:

=================  ================================================================
Control            Action
=================  ================================================================
``ring_capture``   ``ring_sr`` loads the status copy (Table 7)
``ring_shift``     ``ring_sr`` shifts toward bit 0 and ``ring_in`` enters bit 127
``ring_update``    the configuration register loads ``ring_sr``
=================  ================================================================

``ring_out`` is ``ring_sr[0]``, so the bit at position 0 leaves first and the first bit shifted in ends at
position 0 after 128 shifts. ``ring_update`` takes effect only when neither of the other two is high.
Reserved configuration bits are not stored. The ring controls are ignored in reset and in the first two
``ring_clk`` cycles after ``ring_rst_n`` rises.

3.1 Configuration register
--------------------------

The configuration register holds the values in Table 6. All fields are unsigned except ``sun_x`` and
``sun_y``, which are signed. The core applies the newest configuration that
has reached it at each frame's start.

=======  ==================  =========  ============================================
Bits     Field               Reset      Meaning
=======  ==================  =========  ============================================
15:0     ``focal``           8192       focal length, 1/16 px (512 px)
31:16    ``cx``              4088       principal point x, 1/16 px (255.5 px)
47:32    ``cy``              4088       principal point y, 1/16 px
51:48    ``sun_x``           1          sun direction x, signed
55:52    ``sun_y``           0          sun direction y, signed
71:56    ``min_score``       256        least best score of a detection
75:72    ``peak_ratio``      12         second peak limit, sixteenths of the best
91:76    ``gate``            4096       Mahalanobis gate, 1/256 (16.0)
95:92    ``nn_ratio``        12         nearest-neighbour ratio, sixteenths
98:96    ``tol_shift``       3          pair tolerance, distance^2 >> tol_shift
102:99   ``min_support``     2          consistent partners needed
127:103  reserved            0
=======  ==================  =========  ============================================

3.2 Status copy
---------------

The status copy in Table 7 is refreshed continuously from the core. When ``ring_capture`` loads it, every
field is at most 12 ``ring_clk`` cycles older than the core's value, except in the first five ``ring_clk``
cycles after ``ring_rst_n`` rises, when a capture reads 0, and from the assertion of ``rst_n`` until 12
``ring_clk`` cycles after it rises, when it can still hold its values from before the reset. Counters
saturate at their largest value and are cleared by a core reset.

=======  ===================  =================================================
Bits     Field                Meaning
=======  ===================  =================================================
15:0     ``frames``           end-of-frame records sent
31:16    ``stale_frames``     frames without a valid command
47:32    ``cmd_accepted``     complete commands
55:48    ``cmd_discarded``    discarded commands
63:56    ``cmd_overwritten``  valid commands invalidated before use
79:64    ``unlisted``         craters not listed, summed over frames
87:80    ``short_frames``     short frames
95:88    ``list_full``        craters not listed because 64 were listed
97:96    ``phase``            0 idle, 1 projection, 2 correlation, 3 matching
98       ``cmd_valid``        a valid command is stored
99       ``config_landed``    a configuration transfer has reached the core
127:100  reserved             0
=======  ===================  =================================================

4 Resets
========

The two resets are asynchronous and active low. Each is released to its own clock through a two-stage reset
synchronizer, so the logic behind it leaves reset two cycles of that clock after the pin rises. Table 8 gives each reset's effect and minimum length.

==============  ==============================  ==============================================
Reset           Minimum assertion               Effect
==============  ==============================  ==============================================
``rst_n``       16 ``clk`` cycles, with         Clears phase, stored command, window list,
                ``ring_clk`` running            counters, streams and the core side of both ring
                                                crossings. Ports close until a configuration
                                                transfer lands, which brings the ring's current
                                                configuration.
``ring_rst_n``  4 ``ring_clk`` cycles, with     Clears ``ring_sr``, the configuration register (to
                ``clk`` running                 Table 6), the status copy and the ring side of both
                                                crossings. ``ring_out`` is 0. The core keeps its
                                                configuration until the next transfer.
==============  ==============================  ==============================================

The minimum lengths let each crossing's handshake drain on the side that is not reset, so no transfer is
torn. The holding registers that feed each crossing are not cleared by either reset, and they load only when
their handshake is idle. A frame in progress when ``rst_n`` is asserted is lost without a record, and the
command stream restarts at the next header. In ``test_mode`` each internal reset follows its input pin
directly.

5 Shared resources
==================

The cases below are those where two requests can meet on one resource. Each has a fixed outcome.

- Pixel and command streams at a frame start: the frame waits for an open command (section 2.2), and
  ``cmd_tready`` is low from the second cycle of that frame's projection to the first cycle after it.
- A header arriving while a frame uses the stored command: it cannot, because a header taken in phase B
  waits in the input buffer until B ends, and the frame has copied the pose and catalog by then.
- Strip write and read of one row: cannot meet, because a row is read only while resident and written only
  while its slot is free.
- ``ring_capture`` and ``ring_shift`` in one cycle: capture wins and the shift is lost.
- ``ring_update`` with either: the update is lost.
- Configuration arriving during a frame: stored, and applied at the next frame start.

6 Configuration and status crossings
====================================

The ring side sends the configuration register to the core continuously. A holding register loads it when
the four-phase request and acknowledge handshake is idle, then the request rises. The core captures the
holding register when it sees the request, raises the acknowledge, and the ring lowers the request when it
sees the acknowledge. Status moves from the core to the ring the same way. Each synchronizer has two stages.
Once the request rises, the core captures the data within 3 ``clk`` cycles, and one full handshake takes
at most 6 ``ring_clk`` cycles. A ``ring_update`` therefore reaches the core within about 7 ``ring_clk``
cycles plus 3 ``clk`` cycles, and each synchronizer that resolves late adds one cycle of its own clock. The first transfer after a core reset sets ``config_landed``, which opens the pixel and
command ports.
