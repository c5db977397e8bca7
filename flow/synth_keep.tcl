# Keep the wrapper modules as they are
# slang names each elaborated instance's module after its path (cutter_sram_hash$cutter_sce.u_probe...), so the
# stock SYNTH_KEEP_MODULES, which wants exact names, finds none of them.
foreach wrapper {cutter_clock_gate cutter_sram_hash cutter_sram_data} {
  setattr -mod -set keep_hierarchy 1 "$wrapper" "$wrapper\$*"
}
