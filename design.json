{
  "top": "ilkn_tx",
  "files": [
    "rtl/ilkn_pkg.sv",
    "rtl/cells/clock_divider.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/clock_mux.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/cells/sync_2ff.sv",
    "rtl/mem/buf_ram.sv",
    "rtl/mem/cal_ram.sv",
    "rtl/mem/ctx_rf.sv",
    "rtl/mem/link_rf.sv",
    "rtl/clock_unit.sv",
    "rtl/crc24_cell.sv",
    "rtl/crc24_word.sv",
    "rtl/ingress.sv",
    "rtl/packer.sv",
    "rtl/packer_cell.sv",
    "rtl/packer_flow_control.sv",
    "rtl/packer_place.sv",
    "rtl/packer_skid.sv",
    "rtl/prefix_add.sv",
    "rtl/queue.sv",
    "rtl/queue_buffer.sv",
    "rtl/queue_burst_fifo.sv",
    "rtl/queue_credits.sv",
    "rtl/queue_decode.sv",
    "rtl/queue_dequeue.sv",
    "rtl/queue_enqueue.sv",
    "rtl/queue_free_map.sv",
    "rtl/queue_read_port.sv",
    "rtl/queue_records.sv",
    "rtl/regs.sv",
    "rtl/ring.sv",
    "rtl/sched.sv",
    "rtl/sched_at_least.sv",
    "rtl/sched_calendar.sv",
    "rtl/sched_carry_save.sv",
    "rtl/sched_claim_pick.sv",
    "rtl/sched_decide.sv",
    "rtl/sched_fit_test.sv",
    "rtl/sched_subtract_two.sv",
    "rtl/sched_xon.sv",
    "rtl/ilkn_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ilkn_tx_tb",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_reset_tests.sv",
      "tb/tb_ring_room_tests.sv",
      "tb/ilkn_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=resetsweep,ringlatency,single",
      "+test=long,holdsweep",
      "+test=forward,swaphold,swapmoved,swapcapped,swapgrowth,swapdrop,swapreturn,swapparked",
      "+test=resetfirst,afterreset,ringfirst",
      "+test=swap",
      "+test=burstcfg",
      "+test=fill",
      "+test=reset,neighbour",
      "+test=resetmin,resetmid,ringreset",
      "+test=latency,slotlat,starve15,starve8,starvewide,roomhold,starvecal"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
