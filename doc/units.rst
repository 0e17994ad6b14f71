Unit interfaces
===============

The units talk through the signals below. Every unit has ``clk`` (its group's
gated clock), ``rst_n`` (a synchronous, active-low clone of the port reset) and,
where it has its own clock gates, ``test_enable`` (``scan_en``). Widths are in
bits. A valid/ready pair transfers on a rising edge where both are high. RAM
ports follow the wrappers: ``enable``, ``write``, ``address``, ``write_data``
and ``read_data``, where read data is valid on the cycle after a read.

Port registers
--------------

The top registers the pixel stream (``pix_valid_q``, ``pix_data_q``,
``pix_user_q``, ``pix_last_q``) and the reset on the ungated trunk. The top also
holds the four group clock gates and the reset clones.

pixel_in
--------

===========================  =====  ===  ===================================================
Signal                       Width  Dir  Meaning
===========================  =====  ===  ===================================================
``pix_valid_q`` etc.         8,2,1  in   registered pixel stream
``slot_available``           1      in   frame table has a free slot
``slot_tag``                 2      in   index of the lowest free slot
``alloc``                    1      out  take slot ``slot_tag`` for a new frame
``alloc_base``               32     out  base of the new frame
``alloc_stride``             16     out  stride of the new frame
``alloc_ratio``              4      out  ratio of the new frame
``alloc_tag``                2      out  the slot taken, echoed to the frame table
``alloc_flags``              8      out  bits 4 and 5 collected since the last accepted frame,
                                         and bit 0 for ``tlast`` on the first pixel
``flag_set``                 1      out  set ``flag_bits`` in slot ``flag_tag``
``flag_tag``, ``flag_bits``   2, 8  out  line and truncated flags of the current frame
``pix_valid``                1      out  an accepted pixel of the current frame
``pix_data``                 8      out  its value
``pix_x``, ``pix_y``         12     out  its position
``pix_slot``                 3      out  y mod 6
``pix_inside``               1      out  centre (x-3, y-3) lies inside the border
``line_words``               7      out  W/32 of the current frame
``fast_threshold``           8      out  of the current frame
``score_threshold``          8      out  of the current frame
``frame_start``              1      out  pulse with the first pixel of an accepted frame
``frame_tag``                2      out  tag of the current frame
``band_release``             1      out  pulse: bands up to ``release_band`` of ``frame_tag``
                                         are released
``release_band``             4      out  band index
``frame_end``                1      out  pulse: the current frame ended
``frame_truncated``          1      out  with ``frame_end``: it ended early
``busy``                     1      out  a packet or frame in progress
===========================  =====  ===  ===================================================

frame_table
-----------

=================================  =====  ===  =============================================
Signal                             Width  Dir  Meaning
=================================  =====  ===  =============================================
``slot_available``, ``slot_tag``   1, 2   out  to ``pixel_in``
``alloc`` and its fields                  in   from ``pixel_in``
``flag_set_a``, ``flag_tag_a``,    1,2,8  in   from ``pixel_in``
``flag_bits_a``
``flag_set_b`` (same)              1,2,8  in   from ``grid_select`` (overflow)
``flag_set_c`` (same)              1,2,8  in   from ``patch_fetch`` (read error)
``fetch_tag``                      2      in   slot read by ``patch_fetch``
``fetch_base``, ``fetch_stride``   32,16  out  combinational from ``fetch_tag``
``match_tag``                      2      in   slot read by ``matcher`` and ``match_out``
``match_ratio``                    4      out  combinational from ``match_tag``
``match_flags``, ``match_number``  8, 8   out  combinational from ``match_tag``
``release_slot``,                  1, 2   in   from ``match_out``: the trailer was accepted
``release_tag``
``busy``                           1      out  any slot in use
=================================  =====  ===  =============================================

line_buffer
-----------

Inputs are the pixel signals of ``pixel_in`` (valid, data, x, y, slot, inside,
line_words) and three RAM port groups ``line_ram0_*`` to ``line_ram2_*``.
Outputs are ``column_valid``, ``column_data[55:0]`` (byte r is row y-6+r, so
byte 6 is the incoming pixel), ``column_x``, ``column_y`` and
``column_inside``, all aligned.

window
------

Inputs are the column signals. Outputs are ``window_valid``,
``window_pixels[391:0]`` (byte 7*r + c is row y-6+r, column x-6+c), the centre
``window_x`` = x-3, ``window_y`` = y-3, and ``window_inside``.

score_pipe
----------

Inputs are the window signals, ``fast_threshold``, ``score_threshold`` and
``test_enable``. Outputs are ``score_valid``, ``score[7:0]``, ``score_x`` and
``score_y`` (the centre). It contains ``fast_test`` and ``harris``, and has the
parameter ``LATENCY``.

nms
---

Inputs are the score signals, ``line_words`` and the RAM port group
``score_ram_*``. The score stream carries ``score_x`` = x-3 and ``score_y`` = y-3 modulo 4096 of
the input pixel that completed the window, one score for every accepted pixel.
Outputs are ``centre_valid``, ``centre_first`` (the first centre of a frame),
``centre_x``, ``centre_y`` and ``centre_score`` (the score if the centre
survives, else 0), in raster order, four cycles after the score that completes
the neighbourhood.

grid_select
-----------

Inputs are the centre signals (with ``centre_first``), ``frame_start``, ``frame_tag``,
``band_release``, ``release_band``, ``frame_end`` and ``frame_truncated``.
Outputs are the queue push (``push_valid``, ``push_ready`` in, ``push_end``,
``push_x``, ``push_y``, ``push_tag``), the overflow flag set
(``flag_set_b`` group) and ``busy``.

keypoint_queue
--------------

A 32-entry FIFO of 27-bit entries: push as above, pop as ``kp_valid``,
``kp_ready`` (in), ``kp_end``, ``kp_x``, ``kp_y``, ``kp_tag``; ``busy`` when
not empty.

patch_fetch
-----------

Has ``port_rst_n``, the reset pin itself, for the ``arvalid`` and ``rready``
flops. Pops the queue, reads base and stride through ``fetch_tag``, drives the AXI
read port (the AR outputs from flops, the R inputs captured unconditionally),
and owns the RAM port group ``patch_ram_*``. It offers the descriptor a patch
interface: ``patch_ready`` (a half holds a complete patch of keypoint
``patch_x``, ``patch_y``, ``patch_tag``, or a frame end with
``patch_end``), ``patch_read``, ``patch_row[4:0]`` (request a row),
``patch_row_valid`` and ``patch_row_data[255:0]`` (returned in request order),
and ``patch_done`` (the half is free). It sets the read flag (``flag_set_c``
group).

descriptor
----------

Takes patches from ``patch_fetch`` and writes the list stream to the matcher:
``write_valid``, ``write_ready`` (in), ``write_end`` (frame end),
``write_descriptor[255:0]``, ``write_position[23:0]`` ({y, x}) and
``write_tag``.

matcher
-------

Takes the list stream, owns the RAM port groups ``desc_ram0_*``,
``desc_ram1_*``, ``pos_ram0_*`` and ``pos_ram1_*``, and instantiates LANES
``match_lane`` units. The broadcast register is kept in ``BROADCAST_COPIES``
copies (default 2), ``broadcast[c].complement[255:0]``, all loaded from
``read_data`` under ``u_broadcast_gate``, and lane i takes copy
i * ``BROADCAST_COPIES`` / LANES. Position RAM words are written as
``{8'd0, y, x}``. It reads the ratio through ``match_tag``. To ``match_out``
it gives the results (``result_valid``, ``result_ready`` in,
``result_index[7:0]``, ``result_best_index[7:0]``, ``result_best[8:0]``,
``result_second[8:0]``, ``result_pass``) and the frame end
(``done_valid``, ``done_ready`` in, ``done_n_cur``, ``done_n_prev``,
``done_tag``), and serves two position reads a cycle (``pos_read``,
``pos_read_current_address[7:0]`` in the current list and
``pos_read_previous_address[7:0]`` in the previous one, then
``pos_read_current_data[31:0]`` and ``pos_read_previous_data[31:0]`` on the
next cycle). It
learns from ``list_release`` (in, a pulse from ``match_out``) that the trailer
of the last matched frame was accepted.

match_out
---------

Looks up the positions of each passing result, forms result words and the
trailer, drives ``m_axis_match_*`` through a two-entry register slice at the
port and a hold register, and pulses ``list_release`` and ``slot_release`` (with
``release_tag``) on the cycle after a trailer is accepted. Its ``port_rst_n``,
the reset pin, clears the ``tvalid`` flop.
