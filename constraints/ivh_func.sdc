# 900 MHZ GRADE
set fclk_period 1111

source [file dirname [info script]]/func/mode.sdc
