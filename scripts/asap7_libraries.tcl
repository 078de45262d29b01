# Liberty of every threshold flavour of the kit for the named corners (ss, ff). The warnings are the kit's own,
# about arcs and timing groups that differ between its corners.
proc read_asap7_libraries {platform corners} {
  suppress_message STA 1111
  suppress_message STA 1212
  foreach file {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
                asap7sc7p5t_28_SL_1x_220121a.lef} {
    read_lef $platform/lef/$file
  }
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach flavour {RVT LVT SLVT} {
      foreach file [list asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
                      asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
                      asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                      asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                      asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib] {
        read_liberty -corner $corner $platform/lib/NLDM/$file
      }
    }
  }
}
