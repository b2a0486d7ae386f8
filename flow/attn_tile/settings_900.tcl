# 900 MHz tile settings
