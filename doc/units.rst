Unit interfaces
===============

The engine is one flat level, ``density_engine``, built from the units below. The derivative ``density_engine_1k`` holds the same engine with 16 rows a bank as its only instance, ``u_engine``, so its flat names carry that prefix. Every unit in the core domain has the ports ``clk``, ``reset_n`` (the synchronized core reset, active low) and ``scan_en``. The register port, which works on both clocks, has ``scan_en`` as well. Signals between units are registered at their source unless the table says otherwise. A pulse is high for exactly one ``clk`` cycle.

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
     - bitmap_bank (holds the generate block ``u_sram`` with ``u_wrapper``, a sram_512x64, or a sram_1024x64 at 16 rows a bank)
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
   * - sram_1024x64
     - ``clk``, ``enable``, ``write``, ``address[9:0]``, ``write_data[63:0]``, ``read_data[63:0]``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist, tied and read as sram_512x64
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

Clock gates
-----------

Every gate is a ``clock_gate`` with ``scan_en`` on its test enable, so every gate is open while ``scan_en`` is high. A gate's enable comes from its own unit's work. The gates of release 2.0 and three of release 2.1 (``u_ref_level_gate``, ``u_row_scale_gate`` and each bank's ``u_shift_gate``) are held open while ``reset_n`` is low. Every other gate has an enable built from registers that the reset clears, so it stays shut through a reset, and its registers hold or take their asynchronous reset value. The design plan, section Clock gates, gives the load ratio of each gate's registers and the reasons for the gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Clock
     - Open in reset
   * - bitmap_bank
     - ``u_clock_gate``
     - ``clk``
     - yes
   * -
     - ``u_forward_gate``
     - bank gate
     - no
   * -
     - ``u_shift_gate``
     - bank gate
     - yes
   * - magnitude
     - ``u_clock_gate``
     - ``clk``
     - yes
   * -
     - ``g_stage[0..8].u_stage_gate``, ``u_settings_gate``
     - magnitude gate
     - no
   * - mask_trigger
     - ``u_word_gate``, ``u_compare_gate``, ``u_hit_bin_gate``, ``u_trigger_bin_gate``
     - ``clk``
     - no
   * - rasterizer
     - ``g_entry[0..15].u_entry_gate``, ``u_pass_gate``, ``u_head_gate``
     - ``clk``
     - no
   * - bitmap_readout
     - ``u_clock_gate``
     - ``clk``
     - yes
   * -
     - ``g_entry[0..5].u_entry_gate``
     - readout gate
     - no
   * - frame_scheduler
     - ``u_period_gate``
     - ``clk``
     - no
   * - memory_bist
     - ``u_clock_gate``
     - ``clk``
     - yes
   * - control_registers
     - ``u_clock_gate``
     - ``clk``
     - yes
   * -
     - ``u_ref_level_gate``, ``u_row_scale_gate``
     - register file gate
     - yes
   * -
     - ``u_decay_period_gate``, ``u_held_rdata_gate``
     - register file gate
     - no
   * -
     - ``u_spectrum_count_gate``, ``u_trigger_count_gate``, ``u_framing_errors_gate``
     - ``clk``
     - no
   * - register_port
     - ``u_rdata_gate``
     - ``reg_clk``
     - no
   * -
     - ``u_access_gate``
     - ``clk``
     - no

``ref_level`` and ``row_scale`` reset to 0x6C00 and 0x0100. A two-state simulation that starts with ``reset_n`` already low sees no reset edge, so these registers take their reset value only at a clock edge during the reset, and their gates open in reset for it. Registers that reset to zero already hold zero in such a run. ``u_shift_gate`` compares lane 0's copy of the decay exponent with ``slot_shift``. The copies have no reset and may power up unequal, which lane 0 alone cannot see, so the gate is held open in reset, behind the bank gate that the reset also holds open, and all four copies load ``slot_shift`` alike.

Gated registers by unit
-----------------------

The registers below changed in release 2.1, under the names that the RTL gives them.

Magnitude unit
~~~~~~~~~~~~~~

- Each stage k from 0 to 8 has its own gate behind the pipeline gate. Stage 0, the input register, loads on ``keep``, a bin accepted after the first ``fft_last``. Stage k from 1 to 8 loads on ``stage_valid[k-1]``, the valid bit of the bin that moves into it. The data registers have no reset and keep their value between bins, so the squarers and the log conversion see no new operands.
- The bin tags of stages 1 to 7 ({index, first, last}, 10 bits) are the registers ``g_tag[k].held``, each on the gate of its stage. They replace the shift register ``tag_pipe`` of release 2.0.
- ``spectrum_ref_level`` and ``spectrum_row_scale`` load through ``u_settings_gate`` as bin 0 enters stage 6.

Mask trigger
~~~~~~~~~~~~

- ``mask_read_data`` stays on the free clock at the SRAM's DOUT pins.
- The mask word delay, ``mask_stage3`` to ``mask_stage6``, shifts on the single gate ``u_word_gate``. ``word_valid[5:1]`` is a shift of ``bin_valid`` with an asynchronous reset, in which bit n marks a bin's word in stage n, and the gate opens on ``|word_valid[5:2]``. Each word therefore stays beside its bin. One gate serves the four stages, so their clocks are not skewed against each other.
- ``compare_bin`` loads on ``level_valid``. ``stage8_bin`` to ``stage10_bin`` move only with a raise or a hit (``raise | stage8_hit | stage9_hit``), which is the only case in which they are used. ``trig_bin`` loads on ``fire`` and resets to 0.

Rasterizer
~~~~~~~~~~

- Each row FIFO entry is a register of its own, ``g_entry[E].stored`` (17 bits), with a gate that opens for ``row_valid`` while ``write_pointer`` is E.
- The pass registers load through ``u_pass_gate`` on ``advance | load``, and ``pass_column`` and ``previous_row`` through ``u_head_gate`` on ``load``.

Bitmap bank
~~~~~~~~~~~

- The bank gate, the SRAM and ``bank_read_data`` are as in release 2.0. No gate stands between the bank gate and the SRAM or ``bank_read_data``.
- ``forward_data`` loads through ``u_forward_gate`` only on a hit write (``request_write & ~request_decay & ~request_pattern``). Only a hit write is ever forwarded, because the two slots of a decay or BIST frame address different words.
- The four lane copies of the decay exponent, ``g_lane[0..3].request_shift``, load through ``u_shift_gate`` in reset and when ``slot_shift`` differs from lane 0's copy. After every bank clock edge the copies equal ``slot_shift``, as before.
- The decay write-back of an all-zero word is not made. The SRAM is enabled on ``request_read | write_back``, where ``write_back`` is ``request_write & ~(request_decay & zero_word)`` and ``zero_word`` is taken from ``bank_read_data``. The SRAM's write pin still follows ``request_write``. A decay leaves a zero word at zero, so the stored word is the same.

Bitmap readout
~~~~~~~~~~~~~~

- Each output FIFO entry is a register of its own, ``g_entry[E].stored`` (65 bits), behind the readout gate, with a gate that opens when a word arrives (``arrive``) while ``write_pointer`` is E. ``bmp_ready`` stays off the entry gates.

Frame scheduler
~~~~~~~~~~~~~~~

- ``period_count`` loads through ``u_period_gate`` on a DECAY_PERIOD write, or on a drawn spectrum while the period is enabled.

Register file
~~~~~~~~~~~~~

- ``ref_level``, ``row_scale`` and ``decay_period`` each load through a gate of their own behind the register file's gate.
- ``spectrum_count``, ``trigger_count`` with ``last_trigger``, and ``framing_errors`` each run on a gate that opens for its event or for ``clear_counters``. The error count's saturation is in its gate's enable.
- ``held_rdata`` is sampled on ``reg_clk`` by the port side. Its gate, ``u_held_rdata_gate``, opens for ``register_access | mask_done`` and never in reset, and behind the gate the register keeps its load enable (the register value, else the mask word, else hold).

Register port
~~~~~~~~~~~~~

- The unit now has a ``scan_en`` input for its two gates.
- ``reg_rdata`` loads through ``u_rdata_gate`` on ``reg_clk`` at ``finish`` and is reset to 0 by the port reset.
- ``access_write``, ``access_address`` and ``access_write_data`` load through ``u_access_gate`` on ``clk`` at ``start``.
- ``held_write``, ``held_address`` and ``held_wdata`` stay on the free ``reg_clk`` with their load enable ``take``. The core samples them, and a gate would need a hold cell on every bit behind the port's inputs.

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
