# Place and route runs on laypnr, which reads the flow's OpenROAD scripts
PNR = laypnr -exit -no_init -no_splash
