import re
import sys

# the sheet with adc_b_data[9] and [8] in each other's place and spi_miso on an input cell
source, target = sys.argv[1:3]
text = open(source).read()
text = re.sub(r"\bpad_adc_b_data_9\b", "SWAP", text)
text = re.sub(r"\bpad_adc_b_data_8\b", "pad_adc_b_data_9", text)
text = text.replace("SWAP", "pad_adc_b_data_8")
text, count = re.subn(r"(pad_spi_miso\s+)sg13g2_IOPadOut16mA ", r"\1sg13g2_IOPadIn      ", text)
if count != 1:
    sys.exit(f"{source}: pad_spi_miso's row not found")
open(target, "w").write(text)
