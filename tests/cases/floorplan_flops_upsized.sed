/^ *- /s/ SDFHx1_ASAP7_75t_R / SDFHx4_ASAP7_75t_R /
