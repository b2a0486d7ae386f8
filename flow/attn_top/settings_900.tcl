# 900 MHz top settings
