APB slave and parameter crossing
================================

``puffin_apb`` holds SIZE and CODING on ``pclk`` and hands a committed set to
the core as ``pending_set`` on ``clk``. The registers and resets seen at the
port are in *Puffin-VLD interface*. This note covers the commit handshake and the
crossing structure.

Commit handshake
----------------

A COMMIT write with bit 0 set loads SIZE and CODING into the holding registers
(``hold_*``) at the edge that raises ``pready``. The request ``req`` rises one
``pclk`` edge later, when the write completes, so the holding registers are
stable before the request can be seen. Then:

#. ``req`` crosses into ``clk`` through ``u_req_sync``.
#. The core copies the holding registers into ``pending_set`` at the first
   edge where it sees the request high and its acknowledge ``ack`` low. The
   same edge raises ``ack``.
#. ``ack`` crosses into ``pclk`` through ``u_ack_sync``, and ``req`` falls.
#. The core sees the request low and drops ``ack``.
#. The handshake is closed once ``pclk`` sees ``ack`` low.

COMMIT reads busy from the load of the holding registers until the handshake
has closed. At 75 MHz and 50 MHz the copy lands 29 to 40 ns after the write
completes. A COMMIT read that completes 9 or more ``pclk`` cycles after the
COMMIT write completes reads idle, and an earlier one reads busy, at every
grade.

The holding registers change only at a commit, and a COMMIT write is held
with ``pready`` low while busy, so the registers are stable whenever the core
can copy them. SIZE and CODING can be written at any time, because the core
never reads them. A falling request never copies, so a reset that drops the
request cannot cause a copy either.

Resets
------

The request, the replay flag (below) and the acknowledge synchronizer use
``rst_handshake_n``, which is asserted only while both ``rst_apb_n`` and
``rst_core_n`` are asserted. Every other ``pclk`` register uses ``rst_apb_n``
and every ``clk`` register uses ``rst_core_n``.

APB reset alone
  SIZE, CODING, ``pready`` and the response registers return to their reset
  values, and a transfer in progress is dropped. A COMMIT write that was
  dropped before it completed opens no handshake. An open handshake runs on,
  because its registers are not reset and the holding registers have no
  reset. The core therefore copies the committed values even when the reset
  starts between the capture of the request in ``u_req_sync`` and the copy
  edge.

Core reset alone
  ``pending_set`` returns to the reset values of SIZE and CODING and ``ack``
  falls. A request that is still high after the reset is served then. A
  reset that comes after the copy, while the handshake is still open, would
  lose the copy, so ``pclk`` watches the core reset through ``u_core_seen``.
  If it sees the core in reset while busy, it sets ``replay`` and raises the
  request once more after the reset, with the same holding registers. The
  first acknowledge seen after the reset clears ``replay``. COMMIT stays busy
  until then, and the core ends up holding the committed set.

Both resets together
  The handshake registers are reset, so an open commit is dropped. Every
  register returns to its reset value.

A reset alone with no commit open causes no copy. The handshake registers have
no other reset than the overlap of both resets, so both resets must overlap
at power-up. The minimum reset length of 80 ns lets ``ack`` fall through
``u_ack_sync`` before ``u_core_seen`` releases, so an acknowledge seen after
a core reset always belongs to a request served after it.

Crossing structure
------------------

================================= ============ ==================== =============================
Register                          Clock        Source               Kind
================================= ============ ==================== =============================
``u_apb.u_req_sync`` stages       ``clk``      ``req`` (``pclk``)   two-stage synchronizer
``u_apb.pending_set``             ``clk``      ``hold_*``           qualified by ``u_req_sync``
                                                                    output high and ``ack`` low
``u_apb.u_ack_sync`` stages       ``pclk``     ``ack`` (``clk``)    two-stage synchronizer
``u_apb.u_core_seen`` stages      ``pclk``     ``rst_core_n``       reset synchronizer
``u_apb.req``, ``u_apb.replay``   ``pclk``     ``rst_core_n``       asynchronous reset only
``u_rst_core`` stages             ``clk``      ``rst_n`` port       reset synchronizer
``u_rst_apb`` stages              ``pclk``     ``presetn`` port     reset synchronizer
================================= ============ ==================== =============================

Each synchronizer is a ``puffin_sync``. The core copies the 21 holding bits
only in the cycle of the qualifier, so their paths need a bound of one
``clk`` period and no synchronizer of their own.

``rst_handshake_n`` can release from ``rst_core_n`` at any point of a
``pclk`` cycle. Every register that it resets then has a data input that
holds its reset value, because ``rst_apb_n`` is still asserted and ``ack`` is
low, so a recovery or removal miss there changes nothing.

In test mode both reset synchronizers pass their port reset straight through,
so every reset of the block, ``rst_handshake_n`` included, is driven from the
ports. The APB registers sit behind one clock gate (``u_apb.u_cg``), which is
held open during the APB reset and whose test enable is ``scan_en``.
