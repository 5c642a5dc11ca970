# 1,000 MHZ GRADE
set fclk_period 1000

source [file dirname [info script]]/func/mode.sdc
