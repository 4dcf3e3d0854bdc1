Unit interfaces
===============

The engine is one flat level, ``density_engine``, built from the units below. Every unit in the core domain has the ports ``clk``, ``reset_n`` (the synchronized core reset, active low) and ``scan_en``. Signals between units are registered at their source unless the table says otherwise. A pulse is high for exactly one ``clk`` cycle.

Instances
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_magnitude``
     - magnitude
     - clk
   * - ``u_mask_trigger``
     - mask_trigger (holds ``u_sram``, a sram_256x32)
     - clk
   * - ``u_rasterizer``
     - rasterizer
     - clk
   * - ``u_frame_scheduler``
     - frame_scheduler
     - clk
   * - ``g_bank[N].u_bank``
     - bitmap_bank (holds ``u_sram``, a sram_512x64)
     - clk
   * - ``u_bitmap_readout``
     - bitmap_readout
     - clk
   * - ``u_memory_bist``
     - memory_bist
     - clk
   * - ``u_control_registers``
     - control_registers
     - clk
   * - ``u_register_port``
     - register_port
     - reg_clk and clk
   * - ``u_reset_core``
     - reset_synchronizer (``rst_n`` on ``clk``)
     - clk
   * - ``u_reset_port``
     - reset_synchronizer (``reg_rst_n`` on ``reg_clk``)
     - reg_clk
   * - ``u_reset_core_port``
     - reset_synchronizer (``rst_n`` on ``reg_clk``)
     - reg_clk

Wrappers
--------

No kit cell or macro appears outside these wrappers. The macro or cell inside each is named ``u_macro`` or ``u_cell``, and the registers of a synchronizer are named ``first_stage`` and ``second_stage``.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - sram_512x64
     - ``clk``, ``enable``, ``write``, ``address[8:0]``, ``write_data[63:0]``, ``read_data[63:0]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist. A read at an edge gives ``read_data`` after that edge, held until the next read. A_BM and A_DLY tied high, BIST ports tied off
   * - sram_256x32
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[31:0]``, ``read_data[31:0]``
     - RM_IHPSG13_1P_256x32_c2_bm_bist, tied as above
   * - clock_gate
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - sg13g2_slgcp_1. ``test_enable`` is ``scan_en``
   * - synchronizer
     - ``clk``, ``reset_n``, ``data_in``, ``data_out``
     - Two registers, reset low
   * - reset_synchronizer
     - ``clk``, ``reset_n_in``, ``test_mode``, ``reset_n_out``
     - Two registers without reset that sample ``reset_n_in``, so assertion and release are both taken at an edge. ``test_mode`` selects ``reset_n_in`` directly

Every clock gate's enable is forced open while ``reset_n`` is low.

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - To
     - Meaning
   * - ``row_valid``
     - 1
     - magnitude
     - rasterizer
     - A row enters the row FIFO this cycle (cycle 8 of the bin)
   * - ``row``
     - 7
     - magnitude
     - rasterizer
     - Bitmap row, 0 to ROWS - 1
   * - ``row_column``
     - 8
     - magnitude
     - rasterizer
     - Bin index, the column to draw
   * - ``row_first``
     - 1
     - magnitude
     - rasterizer
     - Bin 0 of a spectrum, so the segment is its own row only
   * - ``row_last``
     - 1
     - magnitude
     - rasterizer
     - Last bin of a spectrum
   * - ``row_fifo_free``
     - 5
     - rasterizer
     - magnitude, frame_scheduler
     - Free entries of the 16-entry row FIFO after this edge. The magnitude unit raises ``fft_ready`` only while the free entries cover every bin already accepted and not yet in the FIFO, plus the bin that the raised ready can take, so no row is lost (review R3)
   * - ``input_stop``
     - 1
     - frame_scheduler
     - magnitude
     - Level. A BIST run is pending or running, so the input stops at its next spectrum boundary and stays stopped until the run ends
   * - ``input_idle``
     - 1
     - magnitude
     - frame_scheduler
     - Level. ``input_stop`` has stopped the input at a boundary and no bin is left in the magnitude pipeline
   * - ``framing_error``
     - 1
     - magnitude
     - control_registers
     - Pulse. An early or missing ``fft_last``
   * - ``synced``
     - 1
     - magnitude
     - control_registers
     - Level. The first ``fft_last`` since reset has been accepted
   * - ``ref_level``, ``row_scale``
     - 16 each
     - control_registers
     - magnitude
     - Written settings. The magnitude unit takes them at bin 0 of each spectrum
   * - ``trigger_enable``
     - 1
     - control_registers
     - mask_trigger
     - CONTROL.trigger_enable
   * - ``trigger_event``
     - 1
     - mask_trigger
     - control_registers
     - Pulse, with ``trig_hit``
   * - ``trigger_bin``
     - 8
     - mask_trigger
     - control_registers
     - Bin of the trigger, valid with ``trigger_event``
   * - ``mask_request``
     - 1
     - control_registers
     - mask_trigger
     - Level, held until ``mask_done``. A register access to the mask
   * - ``mask_write``
     - 1
     - control_registers
     - mask_trigger
     - Write when high
   * - ``mask_address``
     - 8
     - control_registers
     - mask_trigger
     - Bin index
   * - ``mask_write_data``
     - 32
     - control_registers
     - mask_trigger
     - {upper, lower}
   * - ``mask_done``
     - 1
     - mask_trigger
     - control_registers
     - Pulse. The access is done, and for a read ``mask_read_data`` holds the word in this cycle
   * - ``mask_read_data``
     - 32
     - mask_trigger
     - control_registers, memory_bist
     - The mask read-data register at the SRAM's DOUT pins. A read whose request is presented to the SRAM in cycle c is sampled by the SRAM at the end of cycle c and appears here in cycle c + 2
   * - ``bist_active``
     - 1
     - memory_bist
     - mask_trigger, frame_scheduler
     - Level. BIST owns every SRAM. The trigger is held low and register accesses to the mask wait
   * - ``bist_mask_enable``, ``bist_mask_write``
     - 1 each
     - memory_bist
     - mask_trigger
     - Mask SRAM access in this cycle, taken straight to the SRAM pins while ``bist_active`` is high
   * - ``bist_mask_address``
     - 8
     - memory_bist
     - mask_trigger
     - Address of that access
   * - ``bist_mask_data``
     - 32
     - memory_bist
     - mask_trigger
     - Write data of that access
   * - ``decay_request``, ``readout_request``, ``bist_request``
     - 1 each
     - control_registers
     - frame_scheduler
     - Pulses. COMMAND writes
   * - ``decay_period``
     - 16
     - control_registers
     - frame_scheduler
     - DECAY_PERIOD. The scheduler counts spectra and raises the periodic sweep itself, at the boundary after every n-th spectrum
   * - ``decay_period_write``
     - 1
     - control_registers
     - frame_scheduler
     - Pulse. DECAY_PERIOD was written, so the spectrum count restarts
   * - ``decay_shift``
     - 4
     - control_registers
     - frame_scheduler
     - DECAY_SHIFT, taken when a sweep starts
   * - ``decay_busy``, ``readout_busy``, ``bist_busy``
     - 1 each
     - frame_scheduler
     - control_registers
     - Levels. The work is pending or running
   * - ``spectrum_done``
     - 1
     - frame_scheduler
     - control_registers
     - Pulse. The last pass of a spectrum has been issued to the banks
   * - ``bist_inject_enable``, ``bist_inject_select``
     - 1, 4
     - control_registers
     - memory_bist, every bitmap_bank
     - BIST_INJECT. Each bank inverts its own expected data
   * - ``bist_done``
     - 1
     - memory_bist
     - control_registers
     - Level. Cleared when a run starts, set when it ends
   * - ``bist_fail``
     - 14
     - memory_bist
     - control_registers
     - Fail flag per SRAM, bit NUM_BANKS for the mask

The signals between the rasterizer, the frame scheduler, the banks, the readout and the memory BIST belong to the bitmap side and are described in its units.
