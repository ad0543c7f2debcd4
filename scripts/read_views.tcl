# Layout views of the platform

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64} {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
