Residual buffer, RAKE, canceller and acquisition
================================================

The four units share the chip's clock ``clk`` and reset ``rst_n``. Their
function is defined in the datapath chapter of the Durance-ATR specification,
and this section gives what is seen at their ports. Every clock gate takes
``scan_en``, and the residual and staging macros take ``test_mode``.

1 Ports to other units
----------------------

The ports that connect to the front ends, the correlator and the host are
listed in the following table. The host's settings are its active copies.

=====================================  =================  ===  ==================================================
Port                                   Unit               Dir  Content
=====================================  =================  ===  ==================================================
``fe0_valid``, ``fe1_valid``           resbuf             in   one-cycle sample pulse, both in the same cycle
``fe0_sample``, ``fe1_sample``         resbuf             in   ``{I[15:0], Q[15:0]}``
``res_req``, ``res_index``             resbuf             in   window read request, index 0 to 1,023
``res_valid``, ``res_data``            resbuf             out  ``{x[n + 1024], x[n]}``, three cycles after the
                                                               request
``ctl_start``, ``ctl_op``              acq                out  correlator operation, see the correlator interface
``ctl_doppler``, ``ctl_shift``         acq                out  offset and table index of a shift operation
``ctl_code``                           acq                out  preamble code, equal to ``cfg_pre_code``
``ctl_busy``, ``ctl_done``             acq                in   correlator state
``pk_list``                            acq                out  peak list shown, from a register, 1 in the
                                                               second to fourth cycles of the scan and for a
                                                               look-ahead burst
``pk_sel``                             acq                out  peak list entry, from a register, held four
                                                               cycles an entry
``pk_count``, ``pk_lag``               acq                in   peak list, two cycles after ``pk_list`` or
                                                               ``pk_sel``
``pk_shift``, ``pk_mag``, ``pk_exp``   acq                in   peak list, two cycles after ``pk_list`` or
                                                               ``pk_sel``
``cfg_run``, ``cfg_capture``           acq                in   CTRL bits
``cfg_conv_period``                    acq                in   CONV_PERIOD, values below 40 act as 40
``cfg_threshold``, ``cfg_thresh_exp``  acq                in   detection threshold
``cfg_shifts``, ``cfg_passes``         acq                in   SHIFTS (1 to 32) and PASSES (1 to 8)
``cfg_pre_code``                       acq, rake, cancel  in   preamble code, chip i in bit i
``cfg_data_code``                      rake, cancel       in   data code, chip i in bit i
``cfg_code_changed``                   acq                in   one-cycle pulse after a load that changed the code
``acq_dop_index``                      acq                out  Doppler table index
``cfg_doppler``                        acq                in   table entry ``acq_dop_index``, in the same cycle
``pps_seconds``, ``pps_cycles``        acq                in   time base
``pps_last_len``                       acq                in   length of the last full second
``win_close``                          acq                out  one-cycle pulse at a searched close
``rec_push``, ``rec_data``             acq                out  one-cycle record push, 134-bit record
``acq_busy``                           acq                out  STATUS bit 0, window frozen
``acq_pre_ready``                      acq                out  STATUS bit 1, preamble spectrum ready
=====================================  =================  ===  ==================================================

2 Buses between the four units
------------------------------

The buses between the four units are listed in the following table. A window
word index ``w`` (0 to 1,023) addresses window positions ``2w`` and
``2w + 1``. The sequencer holds every ``burst_`` signal from ``burst_start`` to
the end of the pass, and the RAKE and the canceller read them over the whole
pass.

====================================  ======  =======  ===================================================
Signal                                From    Width    Content
====================================  ======  =======  ===================================================
``rb_accept``                         resbuf  1        sample accepted in this cycle
``rb_idle``                           resbuf  1        no clear, freeze or move
``rb_staged``                         resbuf  10       staged samples, 0 to 512
``acq_freeze``                        acq     1        window frozen, rises at a searched close
``acq_hydro``                         acq     1        hydrophone searched
``burst_start``                       acq     1        one-cycle start of a burst
``burst_ahead``                       acq     1        1 for a look-ahead burst, valid from ``burst_start``
                                                       to the end of the pass
``addback_start``                     acq     1        one-cycle start of the add-back, decoded from the
                                                       sequencer state
``burst_doppler``                     acq     8        Doppler offset ``d``
``burst_count``                       acq     3        fingers, 1 to 4
``burst_lag``                         acq     44       lag of finger f in bits 11f+10:11f, 7FF when absent,
                                                       800 to 1,794 in a look-ahead pass
``burst_lag_min``, ``burst_lag_max``  acq     11 each  smallest and largest finger lag
``burst_partner``                     acq     12       finger f: bit 3f+2 paired, bits 3f+1:3f partner
``rake_rd``, ``rake_word``            rake    1, 10    read of a window word
``cancel_rd``, ``cancel_wr``          cancel  1, 1     read or write of a window word
``cancel_word``, ``cancel_wdata``     cancel  10, 64   window word and write data
``rb_rdata``                          resbuf  64       data of the last word read
``rake_seg_valid``, ``rake_seg``      rake    1, 5     segment swept (0 to 19) or last sweep (20), in a
                                                       look-ahead pass segments 0 to S - 1 only
``rake_y``                            rake    184      despread values, finger f in bits 46f+45:46f,
                                                       I above Q, 23 bits each
``cancel_seg_done``                   cancel  1        one-cycle end of the canceller's sweep
``burst_done``, ``rake_tag_id``       rake    1, 16    one-cycle end of an accepted burst, and its tag ID
                                                       (in a look-ahead pass the decided bits, 0 where not
                                                       decided)
``rake_turn_valid``                   rake    1        one-cycle end of a look-ahead pass's RAKE sweeps
``rake_turn_add``                     rake    2        one-cycle term of a decided bit: bit 0 adds
                                                       ``rake_turn_term`` to ``P_Q``, bit 1 subtracts it
                                                       from ``P_I``
``rake_turn_term``                    rake    20       ``T(b) >>> 8`` with bit 0, ``-(|M(b)| >>> 8)``
                                                       with bit 1 (signed)
``ahead_done``                        cancel  1        one-cycle end of the subtraction with the stored
                                                       gains
``addback_done``                      cancel  1        one-cycle end of the add-back
``store_full``                        cancel  1        the look-ahead store holds a burst
``lookahead_saturated``               cancel  2        window positions written in this cycle whose result
                                                       saturated with the stored gains, 0 to 2
====================================  ======  =======  ===================================================

3 Timing
--------

The latencies at the ports are given in the following table. Cycle 0 is the
cycle in which the request is high.

==================================  ==============================================================
Request                             Result
==================================  ==============================================================
``fe0_valid`` accepted              ``rb_accept`` in cycle 0, and the word written in cycle 2 when
                                    the sample completes a pair
``res_req``                         ``res_valid`` and ``res_data`` in cycle 3, one answer a cycle,
                                    in request order
``rake_rd`` or ``cancel_rd``        data on ``rb_rdata`` from cycle 3 until the next read returns
``cancel_wr``                       macro written at the end of cycle 1
sample that ends a searched window  ``win_close`` and ``acq_freeze`` in cycle 1
``win_close``                       settings read from cycle 4 on, so the host must present its
                                    loaded settings and ``cfg_code_changed`` within two cycles
``pk_sel`` changed                  entry registered at the end of cycle 2, judged in cycle 4
first cycle of the scan             accepted entry 0 registered at the end of cycle 2, look-ahead
                                    entry 0 on the ``pk_`` outputs in cycle 3, where the finger 0
                                    decision is registered
``burst_start``                     ``rake_seg_valid`` for segment 0 after its sweep
``rake_seg_valid``                  ``cancel_seg_done`` after the gains and the sweep
``cancel_seg_done``, segment 20     ``burst_done`` in cycle 1
look-ahead ``rake_seg_valid``       ``cancel_seg_done`` in cycle 11 for segments 0 to 3, after the
                                    gains, and in cycle 1 from segment 4 on, without a write
look-ahead data segment             ``rake_turn_add`` bit 0 in cycle 21 and bit 1 in cycle 32 after
                                    its ``rake_seg_valid``. The terms of segment 4 start ``P`` from 0.
``cancel_seg_done``, last segment   ``rake_turn_valid`` in cycle 1 of a look-ahead pass, or one
                                    cycle later for each segment from S to 19, whose bits enter
                                    as 0
``rake_turn_valid``                 ``ahead_done`` after the turn and the sweeps with the stored
                                    gains, 4,811 cycles for one finger at lag 1,000
``addback_start``, store full       ``addback_done`` after the sweeps with the stored gains, 4,769
                                    cycles for one finger at lag 1,000
``ahead_done``, ``addback_done``    ``store_full`` is 1 from the cycle of ``ahead_done`` and 0 from
                                    the cycle of ``addback_done``
``addback_start``                   the sequencer waits for ``addback_done``, then starts
                                    hydrophone 1's loop or thaws the window
==================================  ==============================================================

The scan lasts 33 cycles, as in release 1.0.

``rb_rdata`` holds its word until the next read returns, so the RAKE and the
canceller use it over the eight cycles of a word without a copy.

4 Requests that meet
--------------------

The outcome wherever requests meet on one resource is given in the following
table.

================================  ===================================================================
Case                              Outcome
================================  ===================================================================
residual macro port               never two requests in one cycle. The clear runs only after reset,
                                  pair writes only while nothing is frozen or moved, move writes only
                                  during the move, and the window, RAKE and canceller accesses only
                                  while frozen, in turn. An assertion checks it.
pair write of the closing sample  written in the cycle after the close, before any window read
staging write and move read       the write goes first, and the read follows in the next free cycle
sample in the cycle in which the  staged as the next staged sample, behind those staged while frozen,
freeze ends                       and moved to its own position. The move starts in the next cycle.
sample while the move ends        the move does not end in that cycle. The sample is staged and
                                  moved, and direct writes resume at an even position.
sample with 512 staged            discarded, and not counted by the pointer or the window timer
canceller and new samples         new samples go to the staging store, and the canceller writes
                                  only the frozen window
window end while busy             a window end during a loop, a move or a preamble operation is
                                  skipped: no freeze, no ``win_close`` and no time stamp
code change during a loop         the preamble operation runs before the first forward transform
                                  of the next searched window
record while the queue is full    the host drops it and sets OVERFLOW. The burst is still
                                  cancelled and the loop goes on.
RAKE and canceller on ``rake_y``  the canceller reads it after ``rake_seg_valid``, and the RAKE
                                  clears it only after ``cancel_seg_done``
``burst_ahead`` outside a pass    it also drives ``pk_list`` and is 1 in the second to fourth
                                  cycles of every scan. The RAKE and the canceller read it only
                                  from ``burst_start`` to the end of the pass.
add-back and hydrophone           ``acq_hydro`` keeps the hydrophone of the loop that ended from
                                  ``addback_start`` to ``addback_done``, so the residual port serves
                                  the add-back for that hydrophone
look-ahead pass, store full       never issued, because the sequencer starts one only while
                                  ``store_full`` is 0
``addback_start``, store empty    ignored, as is an ``addback_start`` while a burst runs
accepted pass, store full         the store is kept, and the add-back restores the stored burst
                                  over what the accepted pass left
saturation with the stored gains  the position is written saturated and counted on
                                  ``lookahead_saturated``, and the add-back does not restore it
================================  ===================================================================

5 Reset
-------

Reset returns every sequencer to idle, drops ``acq_freeze``, empties the
staging store and the look-ahead store, holds ``rake_turn_add`` at 0 and starts
the 512-cycle clear of the residual macros. No sample is accepted during reset
or the clear, so no port accepts a transfer while the logic behind it is not
ready. A sample in the first cycle after the clear is accepted at position 0.
After reset ``acq_busy`` and ``acq_pre_ready`` are 0, and the preamble
operation starts as soon as the correlator is idle.
