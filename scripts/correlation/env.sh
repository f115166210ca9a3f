# Session environment of the top's back-end stages on a finished build (HBE_RELEASE), SS alone
export HBE_ROOT=${HBE_ROOT:-$(cd ../.. && pwd)}
export HBE_DESIGN=olearia_hbe
export HBE_RELEASE=${HBE_RELEASE:-$HBE_ROOT/build}
export HBE_BUILD=$HBE_RELEASE/olearia_hbe
export HBE_CORNERS=SS
export HBE_MACRO_LEFS="$FLOW_HOME/platforms/asap7/lef/fakeram7_256x256.lef $HBE_RELEASE/hbe_chan/views/hbe_chan.lef"
export HBE_MACRO_LIBS_SS="$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $HBE_RELEASE/hbe_chan/views/hbe_chan_SS.lib"
export HBE_CLOCK_WIRE_RC="0.0193 0.12"
export TOP_THREADS=2
export CORR_OUT=${CORR_OUT:-$HBE_RELEASE/correlation}
